# Clock tree of mfib_part at one corner: clock-pin slew, latencies and the memories' leaves

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
        source $::env(LAYER_PARASITICS_FILE)
    } else {
        source [file join [file dirname [info script]] parasitics.tcl]
    }
    estimate_parasitics -placement
}

# The stage's own SDC names the slow library's cells, so the project's is read, after the tree.
set ::clock_tree_built 1
read_sdc $::env(MFIB_SDC)

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "typical"}]
set reports $::env(REPORTS)
file mkdir $reports
set out [open $reports/clock_$corner.txt w]

# slew and latency at every clock pin of a register or memory
set worst_slew 0.0
set worst_pin ""
set latencies {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    set arrival [get_property $pin arrival_max_rise]
    set kind [expr {[string match fakeram* [get_property [get_property $pin instance] ref_name]] ? "memory" : "register"}]
    dict lappend latencies $kind $arrival
}
puts $out [format "worst clock-pin slew %.1f ps at %s" $worst_slew $worst_pin]
puts $out [format "mean clock arrival %.1f ps (registers, midway between early and late)" [mean_clock_arrival core_clk]]
dict for {kind values} $latencies {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%s clock pins: %d, latency %.1f to %.1f ps, mean %.1f ps" $kind [llength $values] \
        [lindex $values 0] [lindex $values end] $mean]
}

# what drives each memory's clock pin
puts $out "\nmemory clock pins"
foreach inst [lsort [lmap cell [get_cells * -filter "ref_name =~ fakeram*"] { get_full_name $cell }]] {
    set pin [get_pins $inst/clk]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set registers 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {![string match fakeram* [get_property [get_property $load instance] ref_name]]} { incr registers }
    }
    puts $out [format "%-60s %-28s %s, %d register pins beside it, latency %.1f ps" $inst \
        [get_full_name $driver] [get_property [get_property $driver instance] ref_name] $registers \
        [get_property $pin arrival_max_rise]]
}

# the lane gates
puts $out "\nlane gates"
foreach gate [get_cells -hierarchical *u_gate.u_cell] {
    puts $out "[get_full_name $gate] [get_property $gate ref_name]"
}
close $out

report_checks -to [get_pins -hierarchical */ENA] -format full_clock_expanded -digits 1 -group_path_count 2 > $reports/gate_enable_$corner.txt
report_clock_skew
puts [format "worst clock-pin slew at %s: %.1f ps at %s" $corner $worst_slew $worst_pin]
puts [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk]]
