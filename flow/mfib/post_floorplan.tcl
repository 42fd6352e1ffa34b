# After the floorplan: scan flops, then the counters' fences

source [file join [file dirname [info script]] .. mfib_part scan_swap.tcl]
source [file join [file dirname [info script]] fences.tcl]
