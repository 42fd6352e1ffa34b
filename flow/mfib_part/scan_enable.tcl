# Buffer tree of scan_en, built again from the placed scan flops

# The case analysis on scan_en makes its net a constant, which repairs pass by and timing checks
# leave out, while sign-off checks its slew. Earlier buffering also chose its loads before the
# flops found their places. We take the old tree out, hang every load on the port and lift the
# case analysis while the net is repaired, with a margin for the routed wires.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# loads below the old tree, with the inversions on the way
set leaves {}
set repeaters {}
set pending [list [list $scan_enable 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master kind]} {
            lappend leaves [list $iterm $inverted]
            continue
        }
        lappend repeaters $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend pending [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            }
        }
    }
}
foreach leaf $leaves {
    if {[lindex $leaf 1]} { error "scan_enable: [[[lindex $leaf 0] getInst] getName] takes scan_en inverted" }
}

foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach leaf $leaves {
    set iterm [lindex $leaf 0]
    $iterm disconnect
    $iterm connect $scan_enable
}
puts "scan_enable: [llength $repeaters] buffers taken out, [llength $leaves] loads on scan_en"

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
