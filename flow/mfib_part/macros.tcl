# Node memories and entry banks of mfib_part in one row, found by their names

source [file join [file dirname [info script]] row.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# each macro by lane, level or bank
set found {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {lanes\\?\[(\d+)\\?\].*walk\\?\[(\d+)\\?\]} $name -> lane level]} {
        dict set found node,$lane,$level $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {lanes\\?\[(\d+)\\?\].*entry\\?\[(\d+)\\?\]} $name -> lane bank]} {
        dict set found bank,$lane,$bank $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macros: $name ($master) has no place in the row"
    }
}
set levels 13
set lanes [expr {[llength [dict keys $found node,*]] / $levels}]

set node [$db findMaster fakeram_256x128]
set bank [$db findMaster fakeram7_256x32]
set node_width [expr {double([$node getWidth]) / $dbu}]
set node_height [expr {double([$node getHeight]) / $dbu}]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

# channel width from the core's width, as the outline set it
set west $::env(FLOOR_WEST_END)
set east $::env(FLOOR_EAST_END)
set core_width [expr {double([$core dx]) / $dbu}]
set bare_width [lindex [mfib_row $lanes $levels $node_width $bank_width 0 $west $east] 0]
set channels [expr {round([lindex [mfib_row $lanes $levels $node_width $bank_width 1 $west $east] 0] - $bare_width)}]
set channel [expr {($core_width - $bare_width) / $channels}]
lassign [mfib_row $lanes $levels $node_width $bank_width $channel $west $east] row_width slots

# the row sits in the middle of the core
set bottom [expr {$core_bottom + round(($core_height - $node_height) / 2 / 0.27) * 0.27}]

foreach slot $slots {
    lassign $slot kind lane index x orient
    set x [expr {$core_left + $x}]
    if {$kind eq "node"} {
        place_macro -macro_name [[dict get $found node,$lane,$index] getName] -location [list $x $bottom] -orientation $orient
    } else {
        # Two banks stacked in one column. Abutted, the M4 pin at the end of one bank's pin edge
        # lies within spacing of the other's M4 obstruction, so the banks stand 0.48 um apart
        # (ten M4 tracks, which keeps the upper bank's pins on track).
        foreach offset {0 1} {
            set inst [dict get $found bank,$lane,[expr {$index + $offset}]]
            set y [expr {$bottom + $offset * ($bank_height + 0.48)}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        }
    }
}

foreach inst [dict values $found] { $inst setPlacementStatus FIRM }
puts [format "macros: %d placed in a row of %.3f um with channels of %.3f um, from y %.3f" [dict size $found] $row_width $channel $bottom]
