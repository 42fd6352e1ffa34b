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

# threshold of every cell, from the kit's lists
set classes_path [expr {[info exists ::env(KIT_VT_CLASSES)] ? $::env(KIT_VT_CLASSES) : \
                        [file join [file dirname [info script]] .. build setup vt_classes.txt]}]
if {[catch {open $classes_path r} handle]} {
    puts stderr "slvt_share: cannot read $classes_path"
    exit 2
}
set classes {}
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+(LVT|RVT|SLVT|SRAM)\s+(logic|physical)\s*$} $line -> cell vt kind]} {
        dict set classes $cell [list $vt $kind]
    }
}
close $handle
if {![dict size $classes]} {
    puts stderr "slvt_share: $classes_path lists no cell"
    exit 2
}

# count instances by threshold flavour
array set count {R 0 L 0 SL 0 SRAM 0}
array set flavour {RVT R LVT L SLVT SL SRAM SRAM}
foreach {match cell} [regexp -all -inline -line {^\s*(?:-\s+\S+\s+)?(\w+)\s} $text] {
    if {![dict exists $classes $cell]} continue
    lassign [dict get $classes $cell] vt kind
    if {$kind eq "physical"} continue
    incr count($flavour($vt))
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
