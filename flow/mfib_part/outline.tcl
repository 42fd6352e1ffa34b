# Outline of mfib_part from the netlist's area at the starting utilization

source [file join [file dirname [info script]] row.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# standard cells, with the scan flops that replace the plain ones after the floorplan
set cell_area 0.0
set scan_growth 0.0
set nodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        if {[$master getName] eq "fakeram_256x128"} { incr nodes }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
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

# The core is the macro row, its halos and a band of rows above and below it. Its width, and so
# the channels, follow from the free area that the utilization asks for.
set site_width 0.054
set row_height 0.27
set std_area [expr {$cell_area + $scan_growth}]
set free [expr {$std_area / $::env(FLOOR_UTILIZATION)}]
set height [expr {$node_height + 2 * $halo_y + 2 * $::env(FLOOR_BAND)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {($free + $blocked) / $height}]
set width [expr {ceil($width / $site_width) * $site_width}]
set channel [expr {($width - $bare_width) / $channels}]
if {$channel < 2 * $halo_x + 1} { error "outline: channels of $channel um leave no room between the macros' halos" }

set margin $::env(FLOOR_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

puts [format "outline: %d lanes, cells %.0f um2 and scan %.0f um2, free area %.0f um2 at %.0f%%" \
      $lanes $cell_area $scan_growth $free [expr {100 * $::env(FLOOR_UTILIZATION)}]]
puts [format "outline: macros and halos block %.0f um2 over %.1f um of the row" $blocked $blocked_length]
puts [format "outline: core %.3f x %.3f um, %d channels of %.3f um, utilization %.1f%%, die %s" $width $height $channels $channel \
      [expr {100 * $std_area / ($width * $height - $blocked)}] $::env(DIE_AREA)]
