# Buffer tree of scan_en, built again from the placed scan flops

# The case analysis on scan_en makes its net a constant, which repairs pass by and timing checks
# leave out, while sign-off checks its slew. A repair alone lets each buffer drive loads up to the
# library's slew limit (184 ps at SS on part-final-2), and the repairs after the clock tree see a
# constant net and shrink its cells. We take the old tree out, build one by location with a bounded
# fanout at every level, and keep it from later repairs.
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
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_enable: [llength $repeaters] buffers taken out, [llength $leaves] loads"

source [file join [file dirname [info script]] scan_groups.tcl]

# each level's groups, from the flops up, until the port can drive what is left
lassign $::env(SCAN_ENABLE_FANOUT) leaf_fanout fanout
set items {}
foreach leaf $leaves {
    set iterm [lindex $leaf 0]
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level 0
set built {}
while {[llength $items] > $fanout} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $::env(SCAN_ENABLE_LEAF) : $::env(SCAN_ENABLE_BRANCH)}]]
    set next {}
    set index 0
    foreach group [halve $items [expr {$level == 0 ? $leaf_fanout : $fanout}]] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group])}]
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        connect_items $group $net
        lappend next [list [$buffer findITerm A] $x $y]
        lappend built $buffer
        incr index
    }
    set items $next
    incr level
}
connect_items $items $scan_enable
foreach buffer $built { $buffer setDoNotTouch 1 }
puts "scan_enable: [llength $built] buffers in $level levels, [llength $items] on the port"

# The port's net gets repeaters where it is long, with the case analysis lifted, and these are
# then kept as well.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
report_check_types -max_slew -max_capacitance -violators

lassign [buffer_tree_below $scan_enable {^(BUF|INV)}] tree
foreach inst $tree { $inst setDoNotTouch 1 }
puts "scan_enable: [llength $tree] buffers kept as they are"

set slews [lsort -real [lmap pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"] {
    get_property $pin slew_max
}]]
puts [format "scan_enable: slew at SE %.1f ps median, %.1f ps worst" [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews end]]
set_case_analysis 0 [get_ports scan_en]
