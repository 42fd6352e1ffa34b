# Outline of mfib: the die and the top's regions from the netlist's area at the starting utilization

source [file join [file dirname [info script]] groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row 0.27
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc rows_up {length} { return [expr {ceil($length / 0.27 - 1e-6) * 0.27}] }
proc sites_up {length} { return [expr {ceil($length / 0.054 - 1e-6) * 0.054}] }

# partitions and memories, found by their masters
set parts {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "mfib_part"} { lappend parts $inst } else { lappend memories $inst }
}
set part [[lindex $parts 0] getMaster]
set part_width [um [$part getWidth]]
set part_height [um [$part getHeight]]
set memory [[lindex $memories 0] getMaster]
set memory_width [um [$memory getWidth]]
set memory_height [um [$memory getHeight]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# standard cells by region, with the scan flops that replace the plain ones after the floorplan
set regions [mfib_regions $block]
array set cells {east 0.0 north 0.0 west 0.0}
set scan_growth 0.0
dict for {inst unit} $regions {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set growth [expr {[um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
        set area [expr {$area + $growth}]
        set scan_growth [expr {$scan_growth + $growth}]
    }
    set cells($unit) [expr {$cells($unit) + $area}]
}
set cell_area [expr {$cells(east) + $cells(north) + $cells(west)}]
set utilization $::env(FLOOR_UTILIZATION)
set free [expr {$cell_area / $utilization}]

puts [format "outline: partition mfib_part %.3f x %.3f um, memory %s %.3f x %.3f um with halo %.2f" \
      $part_width $part_height [$memory getName] $memory_width $memory_height $halo_x]
puts [format "outline: top cells %.0f um2 (scan %.0f): east %.0f, north %.0f, west %.0f" \
      $cell_area $scan_growth $cells(east) $cells(north) $cells(west)]
puts [format "outline: free area for %.0f%% is %.0f um2" [expr {100 * $utilization}] $free]

# The pair channels hold the clock H's branch buffers and face the partitions' clock, reset and scan
# pins. They are as tall as the fewest rows that tapcell keeps between two blocks, and count as free
# area. The gap between u_part1 and u_part2 carries only the H's crossbar, has no rows and counts
# with the partitions' halos. u_part3 stands on the core's south edge, and the south pins sit under
# the two columns.
set pair_channel [expr {$::env(FLOOR_PAIR_CHANNEL_ROWS) * $row}]
set middle_gap [expr {$::env(FLOOR_MIDDLE_GAP_ROWS) * $row}]
set stack [expr {4 * $part_height + 2 * $pair_channel + $middle_gap}]
set fixed [expr {2 * $pair_channel * $part_width}]
set memory_block [expr {[llength $memories] * ($memory_width + 2 * $halo_x) * ($memory_height + 2 * $halo_y)}]
set blocked [expr {4 * $part_width * $part_height + $middle_gap * $part_width + $memory_block}]
puts [format "outline: pair channels %.2f um, together %.0f um2; middle gap %.2f um without rows" \
      $pair_channel $fixed $middle_gap]

# The north strip and the west column take what their own cells need at the utilization, and at
# least their floors. The east column, which holds most of the top's logic and the memories, takes
# the rest of the free area, and at least the memories' width.
set north_floor [expr {$::env(FLOOR_MIN_NORTH_ROWS) * $row}]
set north [rows_up [expr {max($north_floor, $cells(north) / $utilization / $part_width)}]]
set height [expr {$stack + $north}]
set west_floor [sites_up $::env(FLOOR_MIN_COLUMN)]

# The west column also carries every net that joins partition pins on their west edge to more than
# one partition, which is the write bus, down its whole height. It gets the vertical tracks of M3, M5
# and M7 for them at the router's usage, and the width of the M7 strap pair that stands in it.
set west_pins {}
foreach mterm [$part getMTerms] {
    set box [$mterm getBBox]
    if {[$box xMax] < [expr {$dbu}]} { lappend west_pins [$mterm getName] }
}
set west_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set shared 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $part && [lsearch -exact $west_pins [[$iterm getMTerm] getName]] >= 0} { incr shared }
    }
    if {$shared > 1} { incr west_nets }
}
set west_usage $::env(FLOOR_WEST_ROUTE_USAGE)
set tracks_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set west_route [sites_up [expr {$west_nets / ($west_usage * $tracks_per_um) + $::env(FLOOR_WEST_STRAP)}]]
puts [format "outline: %d partition pins on the west edge, %d nets shared down the west column, %.3f um of vertical tracks at %.0f%%" \
      [llength $west_pins] $west_nets $west_route [expr {100 * $west_usage}]]
set west [sites_up [expr {max($west_floor, $west_route, $cells(west) / $utilization / $height)}]]
set east_floor [sites_up [expr {$::env(FLOOR_SRAM_GAP) + $memory_width + 2 * $halo_x}]]
set east_free [expr {$free - $fixed - $north * $part_width - $west * $height}]
if {$::env(FLOOR_EAST_OWN)} {
    set east_free [expr {$cells(east) / $utilization}]
}
set east [sites_up [expr {max($east_floor, ($east_free + $memory_block) / $height)}]]
set width [expr {$west + $part_width + $east}]

set core_free [expr {$width * $height - $blocked}]
set start [expr {$cell_area / $core_free}]
puts [format "outline: north strip %.2f um (floor %.2f), west column %.3f um (floor %.3f), east column %.3f um (floor %.3f)" \
      $north $north_floor $west $west_floor $east $east_floor]
set east_area [expr {$east * $height - $memory_block}]
puts [format "outline: own cells over own free area: north %.0f%%, west %.0f%%, east %.0f%%, pair channels 0%%" \
      [expr {100 * $cells(north) / ($north * $part_width)}] [expr {100 * $cells(west) / ($west * $height)}] \
      [expr {100 * $cells(east) / $east_area}]]
puts [format "outline: core %.3f x %.3f um, free %.0f um2, utilization %.1f%%" $width $height $core_free [expr {100 * $start}]]

# 3:2 would need a taller stack for the same partitions' width. Report how far the die is from it.
set margin $::env(FLOOR_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set aspect [expr {$die_width / $die_height}]
puts [format "outline: die %.3f x %.3f um, %.3f:1 (3:2 is 1.500:1; at this width it needs a die %.1f um tall)" \
      $die_width $die_height $aspect [expr {$die_width / 1.5}]]
if {$start < $utilization - 0.005} {
    puts [format "outline: utilization %.1f%% is below %.0f%% because the regions are sized for their own cells and routing" \
          [expr {100 * $start}] [expr {100 * $utilization}]]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

# the regions in die coordinates, for the later steps
set part_x [expr {$margin + $west}]
set y $margin
set file [open $::env(RESULTS_DIR)/outline.tcl w]
puts $file "# written by the floorplan's outline step"
foreach {name value} [list margin $margin west $west east $east north $north \
        pair_channel $pair_channel middle_gap $middle_gap part_width $part_width \
        part_height $part_height part_x $part_x die_width $die_width die_height $die_height \
        utilization $start] {
    puts $file [list set ::outline($name) $value]
}

# u_part3 at the south, in MX, facing u_part2 across a pair channel; u_part1 likewise below u_part0
set slots [list u_part3 MX $pair_channel u_part2 R0 $middle_gap u_part1 MX $pair_channel u_part0 R0 0]
foreach {name orient gap} $slots {
    puts $file [list set ::outline($name) [list $part_x $y $orient]]
    set y [expr {$y + $part_height + $gap}]
}
close $file
