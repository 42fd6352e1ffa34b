# Extracted timing of the routed partition at the slow and fast corners

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
set_propagated_clock [all_clocks]

set reports $::env(REPORTS)
file mkdir $reports

# one extraction, read for both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/final.spef
read_spef $reports/final.spef

report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -format end -group_path_count 100000 > $reports/extracted_endpoints.rpt
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} -group_path_count 5 > $reports/worst_paths.rpt
report_checks -path_delay min -format end -group_path_count 50 > $reports/hold.rpt
report_checks -to [get_pins -hierarchical */ENA] -format full_clock_expanded -digits 1 -group_path_count 2 > $reports/gate_enable.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_clock_skew
report_design_area
