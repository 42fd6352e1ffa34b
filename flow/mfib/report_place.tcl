# Placed timing of mfib with the partitions' view of the same corner, scan flops and derates: setup
# at the slow corner, hold at the fast one

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(MFIB_SDC)
source $::env(KIT_LAYER_RC)
estimate_parasitics -placement

set reports $::env(REPORTS)
file mkdir $reports

report_worst_slack -max
report_tns
report_worst_slack -min
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
report_checks -path_delay max -group_path_count 30 -format end > $reports/worst_max_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 30 -format end > $reports/worst_min_${mode}_$corner.txt
report_checks -path_delay max -digits 1 -fields {fanout cap slew} -group_path_count 3 > $reports/worst_path_max_${mode}_$corner.txt
report_checks -path_delay min -digits 1 -fields {fanout cap slew} -group_path_count 3 > $reports/worst_path_min_${mode}_$corner.txt

# worst slack of each interface of the top, with clocks ideal
set check [expr {[info exists ::env(REPORT_CORNER)] && $::env(REPORT_CORNER) eq "fast" ? "min" : "max"}]
set parts [get_cells u_part*]
proc part_pins {pattern} {
    return [get_pins -of_objects [get_cells u_part*] -filter "name =~ $pattern"]
}
proc unit {name} { return [get_cells -quiet $name.*] }
proc worst {label args} {
    global check
    set paths [find_timing_paths {*}$args -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "interface %-20s no path" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "interface %-20s %8.1f  %s -> %s" $label [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set trunks [concat [unit u_trunk0] [unit u_trunk1]]
set counters [concat [unit u_counters0] [unit u_counters1]]
set north [concat [unit u_ring_master] [unit u_bridge] [unit u_write_sched]]

worst keys -from [get_ports {key*_valid key*_data*}]
worst key_accept -to [part_pins lane*_key_valid]
worst ready -to [get_ports key*_ready]
worst results -to [get_ports res*]
worst events_to_punt -through [part_pins lane*_evt_*] -to [unit u_punt]
worst events_to_stats -through [part_pins lane*_evt_*] -to [unit u_stats]
worst counter_step -through [part_pins lane*_evt_*] -to $counters
worst write_trunk_in -from $north -to $trunks
worst write_trunk_out -from $trunks -to [part_pins wr_*]
worst counter_inside -from $counters -to $counters
worst counter_request -from [unit u_stats] -to $counters
worst counter_return -from $counters -to [unit u_stats]
worst bridge_to_stats -from [unit u_bridge] -to [unit u_stats]
worst stats_to_bridge -from [unit u_stats] -to $north
worst stats_inside -from [unit u_stats] -to [unit u_stats]
worst bridge_to_punt -from $north -to [unit u_punt]
worst punt_to_bridge -from [unit u_punt] -to $north
worst punt_inside -from [unit u_punt] -to [unit u_punt]
worst partition_reset -to [part_pins core_rst]
worst ring_in -from [get_ports ring_in*]
worst ring_out -to [get_ports ring_out*]
worst scan_in -from [get_ports scan_in*]
worst scan_out -to [get_ports scan_out*]

report_design_area

# The H built with its buffers, timed along its wires: slew at every buffer and arrival at every
# partition's clock pin
set_propagated_clock [get_clocks core_clk]
foreach pin [get_pins {clock_h_*/A clock_h_*/Y clock_top_root/A u_part*/core_clk}] {
    puts [format "clock H %-20s slew %6.1f ps, arrival %6.1f ps" [get_full_name $pin] \
          [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
}
