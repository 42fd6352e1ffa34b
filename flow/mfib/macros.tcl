# Partitions stacked north to south, and the punt memories in the east column beside the lanes' events

source $::env(RESULTS_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Without -exact the partitions move to the nearest place where their pins lie on the routing
# tracks. At the rows' pitch, the pins of a mirrored copy fall between M4 tracks and the router
# finds no access to them (DRT-0073).
foreach name {u_part0 u_part1 u_part2 u_part3} {
    lassign $::outline($name) x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
}

# The memories stand one above the other at the middle of the die, against the core's east edge,
# with their pins to the west, into the rows between them and the wire band along the partitions,
# where the punt queue's own registers stand. The column's wires that pass them run in the band,
# over those rows and over the memories.
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "mfib_part"} { lappend memories $inst }
}
set memories [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $memories]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set height [expr {double([[[lindex $memories 0] getMaster] getHeight]) / $dbu}]
set x $::outline(memory_x)
set y $::outline(memory_bottom)
foreach inst $memories {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM

    # The memory's halo keeps rows, and so cells, off its pins.
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
    set y [expr {$y + $height + 2 * $halo_y}]
}
puts [format "macros: 4 partitions from x %.3f, %d memories at x %.3f" $::outline(part_x) [llength $memories] $x]
