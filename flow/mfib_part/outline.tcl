# Outline of mfib_part from the netlist's area at the starting utilization

source [file join [file dirname [info script]] row.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# standard cells, with the scan flops that replace the plain ones after the floorplan
set cell_area 0.0
set scan_growth 0.0
source $::env(KIT_SCAN_TWINS)
set nodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        if {[$master getName] eq "fakeram_256x128"} { incr nodes }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}
set levels 13
set lanes [expr {$nodes / $levels}]

set node [$db findMaster fakeram_256x128]
set bank [$db findMaster fakeram7_256x32]
set node_width [expr {double([$node getWidth]) / $dbu}]
set node_height [expr {double([$node getHeight]) / $dbu}]
set bank_width [expr {double([$bank getWidth]) / $dbu}]

# The row's width grows by one channel width for each channel.
set west $::env(FLOOR_WEST_END)
set east $::env(FLOOR_EAST_END)
set bare_width [lindex [mfib_row $lanes $levels $node_width $bank_width 0 $west $east] 0]
set channels [expr {round([lindex [mfib_row $lanes $levels $node_width $bank_width 1 $west $east] 0] - $bare_width)}]

# Macros and their row halos, as merged x intervals of the row, block the row's height plus halos.
# This is the same for any channel wider than two halos.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set slots [lindex [mfib_row $lanes $levels $node_width $bank_width [expr {2 * $halo_x + 1}] $west $east] 1]
set spans {}
foreach slot $slots {
    set x [lindex $slot 3]
    set width [expr {[lindex $slot 0] eq "node" ? $node_width : $bank_width}]
    lappend spans [list [expr {$x - $halo_x}] [expr {$x + $width + $halo_x}]]
}
set blocked_length 0.0
set end -1e9
foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    set left [expr {max($left, $end)}]
    if {$right > $left} { set blocked_length [expr {$blocked_length + $right - $left}] }
    set end [expr {max($end, $right)}]
}
set blocked [expr {$blocked_length * ($node_height + 2 * $halo_y)}]

# The core is the macro row, its halos and a band of rows above and below it. The band is chosen
# so that the die comes out at FLOOR_ASPECT for the core area that the utilization asks for, and
# the channels take the width that is left.
set site_width 0.054
set row_height 0.27
set margin $::env(FLOOR_MARGIN)
set aspect $::env(FLOOR_ASPECT)
set utilization $::env(FLOOR_UTILIZATION)
set std_area [expr {$cell_area + $scan_growth}]
set free [expr {$std_area / $utilization}]
set core_area [expr {$free + $blocked}]
set row_block [expr {$node_height + 2 * $halo_y}]
set shape [expr {2 * $margin * ($aspect - 1)}]
set ideal_height [expr {(sqrt($shape * $shape + 4 * $aspect * $core_area) - $shape) / (2 * $aspect)}]
set band [expr {max(0, round(($ideal_height - $row_block) / 2 / $row_height)) * $row_height}]

set height [expr {ceil(($row_block + 2 * $band) / $row_height - 1e-6) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
set channel [expr {($width - $bare_width) / $channels}]
if {$channel < 2 * $halo_x + 1} { error "outline: channels of $channel um leave less than 1 um between the macros' halos" }

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

puts [format "outline: %d lanes, cells %.0f um2 and scan %.0f um2, free area %.0f um2 at %.0f%%" \
      $lanes $cell_area $scan_growth $free [expr {100 * $utilization}]]
puts [format "outline: macros and halos block %.0f um2 over %.1f um of the row" $blocked $blocked_length]
puts [format "outline: band %.2f um (%d rows) above and below the row, %d channels of %.3f um" \
      $band [expr {round($band / $row_height)}] $channels $channel]
puts [format "outline: core %.3f x %.3f um, utilization %.1f%%, die %s, %.2f:1 against %.2f:1" $width $height \
      [expr {100 * $std_area / ($width * $height - $blocked)}] $::env(DIE_AREA) [expr {$die_width / $die_height}] $aspect]
