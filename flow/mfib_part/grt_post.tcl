# Timing on the global routes, and the worst setup endpoints for the correlation check

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 1000 > $::env(REPORTS_DIR)/grt_endpoints.rpt
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} -group_path_count 5 > $::env(REPORTS_DIR)/grt_worst_paths.rpt
report_checks -path_delay min -format end -group_path_count 50 > $::env(REPORTS_DIR)/grt_hold.rpt
report_design_area

# The drivers sized up before global routing may change again.
if {[info exists ::long_leg_drivers]} {
    foreach inst $::long_leg_drivers { $inst setDoNotTouch 0 }
}
