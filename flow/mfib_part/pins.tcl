# Pins of mfib_part: keys west, results and events east, writes, clock, reset and scan south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# port names by pattern, bus bits in ascending order
proc ports_like {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
        lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    return [lmap port [lsort -index 0 [lsort -integer -index 1 $found]] { lindex $port 2 }]
}

# Spreads the pins evenly along a vertical edge, north to south.
proc pins_down {names layer x bottom top} {
    set pitch [expr {($top - $bottom) / [llength $names]}]
    set y [expr {$top - $pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

set margin [expr {$::env(FLOOR_MARGIN) + 1.0}]
set top [expr {$die_height - $margin}]

# west: lane 0's keys above lane 1's
set west [concat [ports_like $block lane0_key_*] [ports_like $block lane1_key_*]]
pins_down $west M4 0 $margin $top

# east: each lane's results and events, lane 0 to the north
set east {}
foreach lane {0 1} {
    lappend east {*}[ports_like $block lane${lane}_res_*] {*}[ports_like $block lane${lane}_evt_*]
}
pins_down $east M4 $die_width $margin $top

# south: the clock in the middle with the reset and the scan enable beside it
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name core_rst -layer M5 -location [list [expr {$middle - 2}] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle + 2}] 0] -force_to_die_boundary

# each chain's ends at the south edge of its own stripe
set chains $::env(SCAN_CHAINS)
set stripe [expr {$die_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    place_pin -pin_name scan_in\[$chain\] -layer M5 \
        -location [list [expr {($chain + 0.25) * $stripe}] 0] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer M5 \
        -location [list [expr {($chain + 0.75) * $stripe}] 0] -force_to_die_boundary
}

# The top registers the write interface in the pair channel beside our south edge, near its west
# end, so the write pins sit there on every other M5 track, west to east in bus order.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_offset [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / $dbu}]
set first_track [expr {int(ceil(($margin - $track_offset) / $track_pitch))}]
set writes [ports_like $block wr_*]
set x_last [expr {$track_offset + ($first_track + 2 * ([llength $writes] - 1)) * $track_pitch}]
if {$x_last >= [expr {0.25 * $stripe - 0.5}]} { error "pins: the write pins reach scan_in\[0\] at [expr {0.25 * $stripe}] um" }
set track $first_track
foreach name $writes {
    place_pin -pin_name $name -layer M5 -location [list [expr {$track_offset + $track * $track_pitch}] 0] -force_to_die_boundary
    incr track 2
}
puts [format "pins: %d write pins on M5 from x %.3f to %.3f um" [llength $writes] \
    [expr {$track_offset + $first_track * $track_pitch}] $x_last]
