# Setup endpoints of a saved stage of the top on that stage's own estimate, for the correlation
# record: placement with ideal clocks, the clock tree with its clocks propagated, both on wires
# estimated from the placed pins as the stage's repair saw them

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(STAGE_PARASITICS)
if {$::env(STAGE_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_worst_slack -max
report_checks -path_delay max -format end -group_path_count 1000 > $::env(STAGE_REPORT)
puts "stage endpoints: [file tail $::env(STAGE_DB)] -> $::env(STAGE_REPORT)"
