# Setup repair at placement, so that placed timing tells where the floorplan stands. The clock H keeps
# its dont_touch, and the detailed placement that follows legalizes what repair adds.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns
