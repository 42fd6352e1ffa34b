# Placed timing of mfib at the slow corner, with the partitions' slow view, scan flops and derates

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(MFIB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS)
file mkdir $reports

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -group_path_count 30 -format end > $reports/worst.txt
report_checks -digits 1 -fields {fanout cap slew} -group_path_count 3 > $reports/worst_path.txt

# worst slack of each interface of the top
set parts [get_cells u_part*]
set part_inputs [get_pins -of_objects $parts -filter "direction == input"]
set part_outputs [get_pins -of_objects $parts -filter "direction == output"]
proc worst {label args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "interface %-22s no path" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "interface %-22s %8.1f  %s -> %s" $label [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst keys -from [get_ports {key*_valid key*_data*}]
worst key_accept -to [get_pins -of_objects $parts -filter "name =~ lane*_key_valid"]
worst ready -to [get_ports key*_ready]
worst results -to [get_ports res*]
worst events -through $part_outputs -to [all_registers]
worst writes -to [get_pins -of_objects $parts -filter "name =~ wr_*"]
worst partition_reset -to [get_pins -of_objects $parts -filter "name == core_rst"]
worst ring_in -from [get_ports ring_in*]
worst ring_out -to [get_ports ring_out*]
worst bridge_to_stats -from [get_cells u_bridge.*] -to [get_cells u_stats.*]
worst bridge_to_punt -from [get_cells u_bridge.*] -to [get_cells u_punt.*]
worst stats_to_bridge -from [get_cells u_stats.*] -to [get_cells u_bridge.*]
worst punt_to_bridge -from [get_cells u_punt.*] -to [get_cells u_bridge.*]
worst stats_inside -from [get_cells u_stats.*] -to [get_cells u_stats.*]
worst punt_inside -from [get_cells u_punt.*] -to [get_cells u_punt.*]
worst scan_in -from [get_ports scan_in*]
worst scan_out -to [get_ports scan_out*]

report_design_area
