# Constraints again on the built tree, the clock by region at both corners, then setup and hold
# repair at both corners

set ::clock_tree_built 1
read_sdc $::env(MFIB_SDC)
estimate_parasitics -placement

# Each region against the partitions' registers, which see the clock their own insertion after
# their pin. Every figure is midway between early and late.
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene $scenes {
    set insertion [expr {$scene eq "fast" ? $::env(PART_INSERTION_FF) : $::env(PART_INSERTION_SS)}]
    set arrivals [clock_region_arrivals $scene]
    lassign [dict get $arrivals partition_pins] pins low high slew
    set target [expr {$pins + $insertion}]
    puts [format "cts: %s partition pins %.1f ps (%.1f to %.1f, slew %.1f ps), their registers %.1f ps" \
          $scene $pins $low $high $slew $target]
    puts [format "cts: %-5s %-16s %6s %6s %6s %6s %6s %6s %5s %5s" $scene region sinks mean least most "vs" slew chain buffers]
    set means {}
    foreach name [lsort [dict keys $arrivals]] {
        if {$name eq "partition_pins"} continue
        lassign [dict get $arrivals $name] mean low high slew count
        lassign [clock_tree_below [[ord::get_db_block] findInst clock_region_$name]] buffers
        puts [format "cts: %-5s %-16s %6d %6.1f %6.1f %6.1f %+6.1f %6.1f %5d %5d" $scene $name $count $mean $low $high \
              [expr {$mean - $target}] $slew [chain_length $name] [llength $buffers]]
        lappend means $mean $count
    }
    set sum 0.0
    set total 0
    foreach {mean count} $means {
        set sum [expr {$sum + $mean * $count}]
        incr total $count
    }
    puts [format "cts: %s top registers %.1f ps on average, %+.1f ps from the partitions' registers" $scene \
          [expr {$sum / $total}] [expr {$sum / $total - $target}]]
}

set before {}
foreach inst [[ord::get_db_block] getInsts] { dict set before $inst 1 }
repair_timing_helper

# Scan shift: the mission-mode constraints leave the scan inputs untimed, but a hop from the key
# stage, clocked 75 ps early, to a register of another region misses hold in shift by up to 101 ps
# at SS (top-final-1). The scan inputs' hold is repaired with scan_en high, and the mission-mode
# constraints then stand again.
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]
unset_path_exceptions -to $scan_inputs
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_false_path -to $scan_inputs

# Repair's new buffers join the fence that they stand in, so that legalizing keeps them beside the
# cells they serve.
source [file join [file dirname [info script]] groups.tcl]
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before $inst]} { lappend added $inst }
}
puts "cts: [mfib_join_fences $added] of [llength $added] new cells joined the fence that they stand in"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
