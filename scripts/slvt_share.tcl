#!/usr/bin/env tclsh
# SLVT share of the standard cells in a netlist or DEF, taps and fill aside
# usage: tclsh scripts/slvt_share.tcl NETLIST.v|LAYOUT.def LIMIT_PCT

if {[llength $argv] != 2} {
    puts stderr "usage: slvt_share.tcl NETLIST.v|LAYOUT.def LIMIT_PCT"
    exit 2
}
lassign $argv netlist limit

set handle [open $netlist r]
set text [read $handle]
close $handle

# count instances by threshold flavour
array set count {R 0 L 0 SL 0 SRAM 0}
foreach {match cell flavour} [regexp -all -inline -line {^\s*(?:-\s+\S+\s+)?(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
    puts stderr "slvt_share: no ASAP7 cell found in $netlist"
    exit 2
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, SRAM %d" $total $count(R) $count(L) $count(SL) $count(SRAM)]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
    puts [format "FAIL: SLVT share %.2f%% is over %s%%" $share $limit]
    exit 1
}
puts [format "PASS: SLVT share %.2f%% is within %s%%" $share $limit]
