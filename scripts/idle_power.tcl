# Standard-cell power of the idle window against the busy window, from the simulation's activity

package require json

proc fail {message} {
    puts "FAIL idle_power: $message"
    exit 1
}

foreach name {LEFS DEF LIBS SDC BUSY_VCD IDLE_VCD SCOPE REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SDC) $::env(BUSY_VCD) $::env(IDLE_VCD)] {
    if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 15.0}]
set figure [expr {[info exists ::env(FIGURE)] ? $::env(FIGURE) : "idle_power_pct"}]
set reports $::env(REPORTS)
file mkdir $reports

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)

# Extracted parasitics where the layout has them, otherwise estimated from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} { fail "cannot read $::env(SPEF)" }
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# The simulated netlist has plain names. The SPEF has the layout's own, so we rename after reading it.
source [file join [file dirname [info script]] idle_power_names.tcl]
set block [ord::get_db_block]
make_names_plain $block

# The dump holds the drivers alone, and each load takes its driver's activity. So we count the input
# ports and the output pins on nets.
set drivers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers [$bterm getName] }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
        lappend drivers "[$inst getName]/[[$iterm getMTerm] getName]"
    }
}

# Each dump holds every driver, so the second replaces the first one's activity everywhere.
set power {}
foreach window {busy idle} {
    set vcd $::env([string toupper $window]_VCD)
    read_vcd -scope $::env(SCOPE) $vcd

    with_output_to_variable text { report_activity_annotation -report_unannotated }
    set unannotated [dict create]
    foreach line [split $text "\n"] {
        if {[string match { *} $line]} { dict set unannotated [string trim $line] 1 }
    }
    set missing 0
    foreach pin $drivers {
        if {[dict exists $unannotated $pin]} { incr missing }
    }
    set count [llength $drivers]
    set share [expr {100.0 * ($count - $missing) / max(1, $count)}]
    puts [format "idle_power: %s window, %d of %d drivers from %s (%.1f%%)" $window [expr {$count - $missing}] \
        $count [file tail $vcd] $share]
    if {$share < 99.0} { fail "$window: only [format %.1f $share]% of drivers have activity from the dump" }

    report_power -digits 4 > $reports/power_$window.txt
    with_output_to_variable text { report_power -digits 6 -format json }
    if {[catch {set groups [json::json2dict $text]}]} { fail "$window: cannot read the power report" }
    foreach group {Total Macro Pad Combinational} {
        if {![dict exists $groups $group total]} { fail "$window: no $group group in the power report" }
    }

    # Unknowns in the dump count as no activity, so a netlist with floating inputs looks idle.
    set logic [expr {[dict get $groups Combinational total] - [dict get $groups Combinational leakage]}]
    if {$window eq "busy" && $logic <= 0} { fail "busy: no switching in combinational cells" }

    set cells [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]
    if {$cells <= 0} { fail "$window: standard-cell power is $cells W" }
    dict set power $window $cells
    puts [format "idle_power: %s window, standard cells %.3f mW, macros %.3f mW" $window \
        [expr {$cells * 1e3}] [expr {[dict get $groups Macro total] * 1e3}]]
}

set summary [open $reports/standard_cells.txt w]
dict for {window watts} $power { puts $summary "$window $watts" }
close $summary

# Hardened blocks placed here as macros add their own standard cells, from their own run of this
# script, once for each instance (INSTANCES holds pairs of count and summary file).
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
    foreach {count file} $::env(INSTANCES) {
        if {[catch {open $file} channel]} { fail "cannot read $file" }
        set inner [read $channel]
        close $channel
        foreach window {busy idle} {
            if {![dict exists $inner $window]} { fail "no $window power in $file" }
            dict set power $window [expr {[dict get $power $window] + $count * [dict get $inner $window]}]
        }
        puts [format "idle_power: %d instances of %s, %.3f mW busy and %.3f mW idle each" $count \
            [file tail [file dirname [file dirname $file]]] [expr {[dict get $inner busy] * 1e3}] \
            [expr {[dict get $inner idle] * 1e3}]]
    }
    puts [format "idle_power: with them, standard cells %.3f mW busy and %.3f mW idle" \
        [expr {[dict get $power busy] * 1e3}] [expr {[dict get $power idle] * 1e3}]]
}

set percent [expr {100.0 * [dict get $power idle] / [dict get $power busy]}]
puts [format "FIGURE %s %.1f" $figure $percent]
if {$percent > $limit} { fail [format "idle power is %.1f%% of full load, above %.1f%%" $percent $limit] }
puts "PASS idle_power"
