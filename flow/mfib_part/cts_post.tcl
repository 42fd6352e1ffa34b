# Constraints again after the tree, then setup and hold repair at both corners

# The port delays count from the registers' mean clock arrival, which the tree has only now set.
set ::clock_tree_built 1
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
report_checks -path_delay max -format end -group_path_count 1000 > $::env(REPORTS_DIR)/cts_endpoints.rpt
