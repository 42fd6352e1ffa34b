# mfib in mission mode
set core_period 740.7
set ring_period 5000

# scan enable held low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mfib.common.sdc]
