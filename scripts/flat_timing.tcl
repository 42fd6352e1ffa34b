# Flat timing of mfib with each partition copy's own netlist and parasitics

proc fail {message} {
    puts "FAIL flat_timing: $message"
    exit 1
}

foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF SLOW_LIBS FAST_LIBS FUNC_SDC SHIFT_SDC REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF FUNC_SDC SHIFT_SDC} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} { fail "$name $::env($name) is missing or empty" }
}
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    if {![file readable $lib]} { fail "cannot read $lib" }
}
set spread_limit [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 37.0}]
set reports $::env(REPORTS)
file mkdir $reports

# libraries, netlists and link
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] { read_liberty $lib }
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mfib

# the partition copies by their cell, since repair names tie cells beside them u_partN_M
set parts [lsort [lmap cell [get_cells -filter "ref_name == mfib_part" u_part*] {get_full_name $cell}]]
if {$parts ne {u_part0 u_part1 u_part2 u_part3}} { fail "partition copies are {$parts}, not u_part0 to u_part3" }
foreach part $parts {
    if {[llength [get_cells $part/*]] == 0} { fail "$part is not linked to the partition's netlist" }
}

# Parasitics go in first, because the SDC's port budgets count from the mean register arrival.
read_spef $::env(TOP_SPEF)
foreach part $parts { read_spef -path $part $::env(PART_SPEF) }

# modes, then a scene for each mode and corner
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set scenes {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
        define_scene ${corner}_$mode -mode $mode -liberty $libs
        lappend scenes ${corner}_$mode
    }
}
# and again for every scene: the first scene replaces the default one, and the others start with no
# wires at all, which read the clock's FF arrival at the partition pins at 108.8 ps against 230.8 ps
# (top-final-2). Where TOP_SPEF_FAST and PART_SPEF_FAST are given, TOP_SPEF and PART_SPEF are the
# slow corner's extraction and these the fast corner's, each read for its own scenes.
if {[info exists ::env(TOP_SPEF_FAST)] && $::env(TOP_SPEF_FAST) ne ""} {
    foreach name {TOP_SPEF_FAST PART_SPEF_FAST} {
        if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} { fail "$name is missing or empty" }
    }
    foreach scene $scenes {
        set suffix [expr {[string match fast_* $scene] ? "_FAST" : ""}]
        read_spef -corner $scene $::env(TOP_SPEF$suffix)
        foreach part $parts { read_spef -corner $scene -path $part $::env(PART_SPEF$suffix) }
    }
    puts "flat_timing: slow scenes from [file tail $::env(TOP_SPEF)], fast scenes from [file tail $::env(TOP_SPEF_FAST)]"
} else {
    read_spef $::env(TOP_SPEF)
    foreach part $parts { read_spef -path $part $::env(PART_SPEF) }
}
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Drivers left without parasitics, other than ports, tie cells and outputs with no load
report_parasitic_annotation -report_unannotated > $reports/unannotated.txt
set missing 0
set file [open $reports/unannotated.txt]
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string first / $name] < 0} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] == 0} continue
    incr missing
}
close $file
puts "flat_timing: $missing loaded drivers without parasitics"
if {$missing > 0} { fail "$missing loaded drivers have no parasitics (see $reports/unannotated.txt)" }

# Worst slack of every path group from a slack_only report
proc worst {scene delay} {
    with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format slack_only }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^Group\s+Slack|^-+$} $line]} continue
        if {![regexp {^(.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} { fail "$scene $delay: cannot read '$line'" }
        lappend found $group $slack
    }
    if {![llength $found]} { fail "$scene $delay: no path group reported" }
    return $found
}

set failures {}
set worst_setup 1e9
set worst_hold 1e9
foreach scene $scenes {
    foreach delay {max min} check {setup hold} {
        report_checks -scenes $scene -path_delay $delay -group_path_count 20 -format end > $reports/${scene}_$check.txt
        report_checks -scenes $scene -path_delay $delay -fields {fanout cap slew} -digits 1 >> $reports/${scene}_$check.txt
        foreach {group slack} [worst $scene $delay] {
            puts [format "flat_timing: %-10s %-5s %-12s %10.1f ps" $scene $check $group $slack]
            if {$slack < 0} { lappend failures "$scene $check $group $slack" }
            if {$check eq "setup"} { set worst_setup [expr {min($worst_setup, $slack)}] }
            if {$check eq "hold"} { set worst_hold [expr {min($worst_hold, $slack)}] }
        }
    }
}

# Clock arrival of the rising core_clk edge, midway between early and late, or empty
proc arrival {scene pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc mean {scene pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [arrival $scene $pin]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    list $count [expr {$count ? $sum / $count : 0.0}]
}

# The pin's own arrival is taken at the loads of its net inside the copy, which are placed beside it.
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set name [get_full_name $pin]
    set part [expr {[regexp {^(u_part\d)/} $name -> part] ? $part : "top"}]
    dict lappend registers $part $pin
}
set worst_spread 0
foreach scene {slow_func fast_func} {
    set means {}
    set pins {}
    foreach part $parts {
        if {![dict exists $registers $part]} { fail "$part has no registers" }
        lassign [mean $scene [dict get $registers $part]] count mean
        if {$count != [llength [dict get $registers $part]]} { fail "$scene: [expr {[llength [dict get $registers $part]] - $count}] registers of $part have no core_clk arrival" }
        set at_pin 1e9
        foreach load [get_pins -of_objects [get_nets $part/core_clk] -filter "direction == input"] {
            set time [expr {[get_property $load is_hierarchical] ? "" : [arrival $scene $load]}]
            if {$time ne ""} { set at_pin [expr {min($at_pin, $time)}] }
        }
        if {$at_pin == 1e9} { fail "$scene: no core_clk arrival at the loads of $part/core_clk" }
        lappend means $mean
        lappend pins $at_pin
        puts [format "flat_timing: %-10s %s clock pin %7.1f ps, mean of %d registers %7.1f ps" $scene $part $at_pin $count $mean]
    }
    lassign [mean $scene [dict get $registers top]] count mean
    puts [format "flat_timing: %-10s top mean of %d core_clk registers %7.1f ps" $scene $count $mean]
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set pin_spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
    puts [format "flat_timing: %-10s spread of the partitions: %.1f ps at the pins, %.1f ps at the registers" $scene $pin_spread $spread]
    set worst_spread [expr {max($worst_spread, $spread)}]
    if {$spread > $spread_limit} { lappend failures "$scene partition clock spread [format %.1f $spread] ps" }
}

puts [format "FIGURE flat_setup_slack_ps %.1f" $worst_setup]
puts [format "FIGURE flat_hold_slack_ps %.1f" $worst_hold]
puts [format "FIGURE partition_clock_spread_ps %.1f" $worst_spread]
if {!$::clock_tree_built} { puts "flat_timing: ideal clocks, the inputs have no clock tree" }
if {[llength $failures]} {
    foreach failure $failures { puts "flat_timing: over the limit: $failure" }
    fail "[llength $failures] limits missed"
}
puts "PASS flat_timing"
