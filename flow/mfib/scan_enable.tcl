# Buffer tree of scan_en, built again by location from the placed scan flops, clock gates and
# partition pins

# Timing-driven global placement buffers scan_en while the cells still move, and its buffers join
# no fence, so they end in the few rows that no fence covers. One of them, at x 65.8 um, drove lane
# 7's gates and registers 540 um away at 3.37 ns (top-gate-2). We take that tree out and build one
# by location, as at the partition, with a bounded fanout at every level, and keep it from later
# repairs. Each partition's pin, which has a limit of its own (0.293 ns), gets a buffer of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
source [file join [file dirname [info script]] .. mfib_part scan_groups.tcl]

# loads below the old tree
lassign [buffer_tree_below $scan_enable {^(BUF|HB)}] repeaters leaves
foreach iterm $leaves {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} { error "scan_enable: [$inst getName] inverts scan_en" }
}
foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_enable: [llength $repeaters] buffers taken out, [llength $leaves] loads"

# Rows by their bottom edge. A buffer whose place lies off the rows, over a partition or a memory,
# goes to the nearest point of a row. The flow sources this inside a procedure, so what the
# procedures below share is declared global.
global scan_rows scan_row_height scan_built
set scan_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend scan_rows [list [$box xMin] [$box yMin] [$box xMax]]
}
set scan_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc on_nearest_row {x y width} {
    global scan_rows scan_row_height
    set best {}
    set distance 1e18
    foreach row $scan_rows {
        lassign $row x0 bottom x1
        set left [expr {round(min(max($x - $width / 2, $x0), $x1 - $width))}]
        set gap [expr {abs($left + $width / 2 - $x) + abs($bottom + $scan_row_height / 2 - $y)}]
        if {$gap < $distance} {
            set distance $gap
            set best [list $left $bottom]
        }
    }
    return $best
}


# a buffer at the middle of its loads, on a row, and its net; returns its input as an item
set scan_built {}
proc drive_group {master name group} {
    global scan_built
    set block [ord::get_db_block]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group])}]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$name]
    set net [odb::dbNet_create $block scan_enable_$name]
    $buffer setLocation {*}[on_nearest_row $x $y [$master getWidth]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    connect_items $group $net
    lappend scan_built $buffer
    return [list [$buffer findITerm A] $x $y]
}

# each level's groups, from the loads up, until the port can drive what is left
lassign $::env(SCAN_ENABLE_FANOUT) leaf_fanout fanout
set leaf [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF)]
set branch [[ord::get_db] findMaster $::env(SCAN_ENABLE_BRANCH)]
set items {}
set next {}
foreach iterm $leaves {
    lassign [$iterm getAvgXY] - x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend next [drive_group $branch [[$iterm getInst] getName] [list [list $iterm $x $y]]]
    } else {
        lappend items [list $iterm $x $y]
    }
}
set index 0
foreach group [halve $items $leaf_fanout] {
    lappend next [drive_group $leaf 0_$index $group]
    incr index
}
set items $next
set level 1
while {[llength $items] > $fanout} {
    set next {}
    set index 0
    foreach group [halve $items $fanout] {
        lappend next [drive_group $branch ${level}_$index $group]
        incr index
    }
    set items $next
    incr level
}
connect_items $items $scan_enable
puts "scan_enable: [llength $scan_built] buffers in $level levels, [llength $items] on the port"

# The port's net and the long nets of the upper levels get repeaters, with the case analysis
# lifted and every other net held. The whole tree is then kept as it is.
set tree_nets [dict create $scan_enable 1]
foreach buffer $scan_built { dict set tree_nets [[$buffer findITerm Y] getNet] 1 }
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [dict exists $tree_nets $net]} continue
    $net setDoNotTouch 1
    lappend held $net
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
foreach net $held { $net setDoNotTouch 0 }

lassign [buffer_tree_below $scan_enable {^(BUF|HB)}] tree
foreach inst $tree { $inst setDoNotTouch 1 }
puts "scan_enable: [llength $tree] buffers kept as they are"

set slews {}
foreach iterm $leaves {
    set pin [get_pins -quiet [$iterm getName /]]
    if {$pin ne ""} { lappend slews [get_property $pin slew_max] }
}
set slews [lsort -real $slews]
puts [format "scan_enable: slew at the loads %.1f ps median, %.1f ps worst" [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews end]]
set_case_analysis 0 [get_ports scan_en]
