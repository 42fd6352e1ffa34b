# scan_en's tree, ahead of the steps below, which put its buffers in their fences
source [file join [file dirname [info script]] scan_enable.tcl]

# Setup repair at placement, so that placed timing tells where the floorplan stands. The clock H keeps
# its dont_touch, and the detailed placement that follows legalizes what repair adds.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns

# The ring's inputs reach their first registers through the port buffer alone, and miss hold by up
# to 10 ps at both corners. The margin carries this slow-corner repair over to the fast corner.
repair_timing -hold -hold_margin $::env(PLACE_HOLD_MARGIN)
report_worst_slack -min

# Repair puts a new buffer in the fence of the cell that drives it, wherever it stands, so
# legalizing would pull a repeater that stands far along a wire back into that fence. Such a cell
# leaves its fence, and stays where repair put it. Registers and clock gates stay in their fence
# wherever global placement left them, since their fence decides the clock region that drives
# them: one segment register left outside its fence went to the west column's tree and missed
# setup by 270 ps (top-gate-1).
set block [ord::get_db_block]
set boxes {}
set left 0
foreach fence [$block getGroups] {
    set region [$fence getRegion]
    if {$region eq "NULL"} continue
    set own {}
    foreach box [$region getBoundaries] {
        lappend boxes [list $fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$fence getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach span $own {
            lassign $span x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside 1 }
        }
        if {!$inside && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
            $fence removeInst $inst
            incr left
        }
    }
}
puts "repair: $left cells outside their fence left it"

# A new cell that stands in a fence's box joins that fence, so that legalizing keeps it where repair
# put it, as long as the fence's cells then take at most FENCE_JOIN_LIMIT of its boxes. Past that,
# and up to a tenth more, a cell joins only if it drives or loads one of the fence's cells. The
# rest go to free rows. A cell that repair puts where no row stands, such as over a memory or in a
# wire band, counts as standing in the nearest box within FENCE_JOIN_REACH, because the free rows
# nearest to the east column's band were up to 430 um away.
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc fence_neighbour {inst fence} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[[$other getInst] getGroup] eq $fence} { return 1 }
        }
    }
    return 0
}
set room {}
set spare {}
foreach fence [$block getGroups] {
    set region [$fence getRegion]
    if {$region eq "NULL"} continue
    set capacity 0.0
    foreach box [$region getBoundaries] { set capacity [expr {$capacity + double([$box getDX]) * [$box getDY] / $dbu / $dbu}] }
    set used 0.0
    foreach inst [$fence getInsts] { set used [expr {$used + [area_um2 $inst]}] }
    dict set room $fence [expr {$::env(FENCE_JOIN_LIMIT) * $capacity - $used}]
    dict set spare $fence [expr {0.1 * $capacity}]
}
# The flow sources this inside a procedure, so what on_row reads is declared global.
global rows row_height row_base
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
proc on_row {x y} {
    global rows row_height row_base
    set bottom [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
    if {![dict exists $rows $bottom]} { return 0 }
    foreach span [dict get $rows $bottom] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
    return 0
}
set reach [expr {$::env(FENCE_JOIN_REACH) * $dbu}]

set joined 0
set served 0
set near 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found {}
    set nearest {}
    set distance $reach
    foreach candidate $boxes {
        lassign $candidate fence x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 + 1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 + 1 : 0)}]
        if {$dx == 0 && $dy == 0} {
            set found $candidate
            break
        }
        if {$dx + $dy <= $distance} {
            set distance [expr {$dx + $dy}]
            set nearest $candidate
        }
    }
    if {![llength $found] && [llength $nearest] && ![on_row $x $y]} {
        set found $nearest
        incr near
    }
    if {![llength $found]} continue
    set fence [lindex $found 0]
    set area [area_um2 $inst]
    if {[dict get $room $fence] >= $area} {
        $fence addInst $inst
        dict set room $fence [expr {[dict get $room $fence] - $area}]
        incr joined
    } elseif {[dict get $room $fence] + [dict get $spare $fence] >= $area && [fence_neighbour $inst $fence]} {
        $fence addInst $inst
        dict set room $fence [expr {[dict get $room $fence] - $area}]
        incr served
    }
}
puts "repair: $joined new cells joined the fence that they stand in, and $served more that serve its cells ($near of all these stood off the rows near the fence)"
