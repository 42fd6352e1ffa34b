# Top's tree balanced to the partitions, constraints again, then setup and hold repair at both corners

set ::clock_tree_built 1
read_sdc $::env(MFIB_SDC)
estimate_parasitics -placement

# slow-corner clock arrival, in ps: mean of the H at the partition pins and of the top's registers
proc part_pin_arrival {} {
    set values [lmap pin [get_pins u_part*/core_clk] { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc top_register_arrival {} {
    set values {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        lappend values [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The partitions' registers see their clock PART_INSERTION_SS after their pin. The top's registers
# are delayed at their root by a chain of buffers until their mean matches.
set target [expr {[part_pin_arrival] + $::env(PART_INSERTION_SS)}]
set root [get_cells clock_top_root]
set root_net [get_nets -of_objects [get_pins clock_top_root/Y]]
set before [top_register_arrival]
puts [format "cts: partition pins %.1f ps, their registers %.1f ps, top registers %.1f ps" \
      [part_pin_arrival] $target $before]

lassign [[[ord::get_db_block] findInst clock_top_root] getLocation] root_x root_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set added 0
set step 0.0
while {$added < 40} {
    set gap [expr {$target - [top_register_arrival]}]
    if {$gap < 0.6 * max($step, 10.0)} break
    set start [top_register_arrival]
    insert_buffer -net [get_full_name [get_nets -of_objects [get_pins clock_top_root/Y]]] \
        -buffer_cell BUFx4f_ASAP7_75t_SL -location $location \
        -buffer_name clock_top_delay_$added -net_name clock_top_delay_net_$added
    incr added
    estimate_parasitics -placement
    set step [expr {[top_register_arrival] - $start}]
}
puts [format "cts: %d delay buffers at the top's root, top registers now %.1f ps against %.1f ps" \
      $added [top_register_arrival] $target]
detailed_placement

# port budgets count from the registers' mean arrival, which is only now set
read_sdc $::env(MFIB_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
