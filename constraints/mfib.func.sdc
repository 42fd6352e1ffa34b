# mfib in mission mode
set core_period 740.7
set ring_period 5000

# scan enable held low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mfib.common.sdc]

# With scan_en held low every scan input reaches only the unselected side of a scan mux, and the
# chains shift nothing out. Mode shift times these ports.
set_false_path -from [get_ports scan_in*]

# The chain outputs are the last flop of each chain, whose value means nothing outside the chain
# in mission mode. Mode shift times these ports.
set_false_path -to [get_ports scan_out*]

# The same holds for the scan input of every scan flop at the top, which scan_en keeps unselected.
set_false_path -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]
