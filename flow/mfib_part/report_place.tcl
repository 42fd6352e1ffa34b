# Placed timing of mfib_part at the slow corner, with scan flops, clock gates and derates

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MFIB_SDC)
source $::env(KIT_LAYER_RC)
estimate_parasitics -placement

set reports $::env(REPORTS)
file mkdir $reports

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -group_path_count 20 -format end > $reports/worst.txt
report_checks -path_delay max -format end -group_path_count 1000 > $reports/endpoints.rpt
report_checks -digits 1 -fields {fanout capacitance slew} > $reports/worst_path.txt

# stage C: node registers to the next address
report_checks -digits 1 -fields {fanout capacitance} -from [get_cells *walk*node_*] -to [get_cells *walk*address_out*] > $reports/stage_c.txt

# lane gate enables
set gates [get_cells * -filter "ref_name =~ ICG*"]
report_checks -digits 1 -fields {fanout capacitance} -to [get_pins -of_objects $gates -filter "lib_pin_name == ENA"] > $reports/gate_enable.txt

# memory address and read data
set memories [get_cells * -filter "ref_name =~ fakeram*"]
report_checks -digits 1 -fields {fanout capacitance} -to [get_pins -of_objects $memories -filter "lib_pin_name =~ addr_in*"] > $reports/memory_address.txt
report_checks -digits 1 -fields {fanout capacitance} -through [get_pins -of_objects $memories -filter "lib_pin_name =~ rd_out*"] > $reports/memory_read.txt

report_design_area
