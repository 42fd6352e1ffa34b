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

# Each dump names every pin, so the second replaces the first one's activity everywhere.
set power {}
foreach window {busy idle} {
    set vcd $::env([string toupper $window]_VCD)
    read_vcd -scope $::env(SCOPE) $vcd

    with_output_to_variable text { report_activity_annotation }
    if {![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
        fail "$window: cannot read the activity annotation"
    }
    set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    puts [format "idle_power: %s window, %d of %d pins from %s (%.1f%%)" $window $annotated \
        [expr {$annotated + $unannotated}] [file tail $vcd] $share]
    if {$share < 99.0} { fail "$window: only [format %.1f $share]% of pins have activity from the dump" }

    report_power > $reports/power_$window.txt
    with_output_to_variable text { report_power -format json }
    if {[catch {set groups [json::json2dict $text]}]} { fail "$window: cannot read the power report" }
    foreach group {Total Macro Pad} {
        if {![dict exists $groups $group total]} { fail "$window: no $group group in the power report" }
    }
    set cells [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]
    if {$cells <= 0} { fail "$window: standard-cell power is $cells W" }
    dict set power $window $cells
    puts [format "idle_power: %s window, standard cells %.3f mW, macros %.3f mW" $window \
        [expr {$cells * 1e3}] [expr {[dict get $groups Macro total] * 1e3}]]
}

set percent [expr {100.0 * [dict get $power idle] / [dict get $power busy]}]
puts [format "FIGURE idle_power_pct %.1f" $percent]
if {$percent > $limit} { fail [format "idle power is %.1f%% of full load, above %.1f%%" $percent $limit] }
puts "PASS idle_power"
