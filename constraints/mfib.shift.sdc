# mfib in scan shift, both clocks at 100 MHz
set core_period 10000
set ring_period 10000

# scan enable held high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mfib.common.sdc]
