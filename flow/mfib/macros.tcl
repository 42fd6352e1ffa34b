# Partitions stacked north to south, and the punt memories in the east column beside the lanes' events

source $::env(RESULTS_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {u_part0 u_part1 u_part2 u_part3} {
    lassign $::outline($name) x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# The memories stand one above the other at the middle of the die, pins west, with a gap for their
# hold buffers between them and the partitions.
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "mfib_part"} { lappend memories $inst }
}
set memories [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $memories]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set height [expr {double([[[lindex $memories 0] getMaster] getHeight]) / $dbu}]
set x [expr {$::outline(part_x) + $::outline(part_width) + $::env(FLOOR_SRAM_GAP)}]
set x [expr {ceil($x / 0.054) * 0.054}]
set stack [expr {[llength $memories] * $height + ([llength $memories] - 1) * 2 * $halo_y}]
set y [expr {$::outline(margin) + round(($::outline(die_height) - 2 * $::outline(margin) - $stack) / 2 / 0.27) * 0.27}]
foreach inst $memories {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM

    # The memory's halo keeps rows, and so cells, off its pins.
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
    set y [expr {$y + $height + 2 * $halo_y}]
}
puts [format "macros: 4 partitions from x %.3f, %d memories at x %.3f" $::outline(part_x) [llength $memories] $x]
