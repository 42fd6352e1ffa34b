# Margins below and above the rows closed to wires along the edge, before global routing

# The margins hold no cells, rails or straps, so a wire along the edge there has nothing beneath
# it and few neighbours. The estimate still prices it as a wire over the rows, up to twice what
# the extraction finds, and a 90 um leg behind a small driver then reads 30 ps slow. Only M2, M4
# and M6 are closed, and each south pin keeps 1 um either side, where the router jogs on M4 to
# reach it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round($::env(FLOOR_MARGIN) * $dbu)}]
set clearance [expr {1 * $dbu}]

# x intervals of the south edge that stay open, merged
set open {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > [$die yMin] + $margin} continue
    lappend open [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
}
set merged {}
foreach span [lsort -integer -index 0 $open] {
    lassign $span left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
    } else {
        lappend merged $span
    }
}

# closed strips: the south one between the open intervals, the north one whole
set strips {}
set x [$die xMin]
foreach span $merged {
    lassign $span left right
    if {$left > $x} { lappend strips [list $x [$die yMin] $left [expr {[$die yMin] + $margin}]] }
    set x [expr {max($x, $right)}]
}
if {$x < [$die xMax]} { lappend strips [list $x [$die yMin] [$die xMax] [expr {[$die yMin] + $margin}]] }
lappend strips [list [$die xMin] [expr {[$die yMax] - $margin}] [$die xMax] [$die yMax]]

foreach name {M2 M4 M6} {
    set layer [$tech findLayer $name]
    foreach strip $strips { odb::dbObstruction_create $block $layer {*}$strip }
}
puts [format "margins: M2, M4 and M6 closed %.2f um from the south and north edges, %d pin gaps" \
    $::env(FLOOR_MARGIN) [llength $merged]]

# Stronger drivers for long legs on near-critical paths

# The estimate's capacitance on a single net scatters by some 30% either way against the
# extraction, since it cannot know which neighbouring tracks the detailed router fills. Behind a
# small driver with a slow edge that becomes 10 to 25 ps a leg. Drivers of nets with at least
# LONG_LEG_WIRE fF of wire, on paths within LONG_LEG_SLACK ps of failing, are therefore sized up
# until their edge is under LONG_LEG_SLEW ps. The repair at global route also sizes cells down for
# area, so these stay as they are until grt_post.tcl has timed the global routes.
proc drive_of {name} {
    if {![regexp {x(\d+)(?:p(\d+))?f?_ASAP7} $name -> whole part]} { return -1 }
    return [expr {$part eq "" ? $whole : "$whole.$part"}]
}

# the next larger drive of the same cell and threshold that layout may use
proc next_drive {cell} {
    set name [get_name $cell]
    if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_\w+)$} $name -> base tail]} { return "" }
    set drive [drive_of $name]
    set best ""
    foreach candidate [get_lib_cells -quiet */${base}x*${tail}] {
        set other [get_name $candidate]
        set other_drive [drive_of $other]
        if {$other_drive <= $drive || ($best ne "" && $other_drive >= [drive_of $best])} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $other]} { set barred 1 } }
        if {!$barred} { set best $other }
    }
    return $best
}

set_propagated_clock [all_clocks]
set sized {}
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        if {[get_property $pin slew_max] < $::env(LONG_LEG_SLEW)} continue
        if {[get_property $pin slack_max] >= $::env(LONG_LEG_SLACK)} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_property $net wire_capacitance] < $::env(LONG_LEG_WIRE)} continue
        set inst [get_property $pin instance]
        if {[[$block findInst [get_full_name $inst]] isDoNotTouch]} continue
        set bigger [next_drive [get_property $inst liberty_cell]]
        if {$bigger eq ""} continue
        replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
        dict set sized [get_full_name $inst] $bigger
        incr changed
    }
    if {!$changed} break
}
detailed_placement

set ::long_leg_drivers {}
foreach name [dict keys $sized] {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    lappend ::long_leg_drivers $inst
}
puts "long legs: [dict size $sized] drivers sized up"
