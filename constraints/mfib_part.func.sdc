# mfib_part in mission mode
set core_period 740.7

# scan enable held low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mfib_part.common.sdc]
