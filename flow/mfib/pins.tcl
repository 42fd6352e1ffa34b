# Pins of mfib: keys west and results east beside their partition, ring north, clocks, resets and scan south

source $::env(RESULTS_DIR)/outline.tcl
set block [ord::get_db_block]

# port names by pattern, bus bits in ascending order
proc top_ports {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
        lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    return [lmap port [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $port 2 }]
}

# Spreads pins evenly along a vertical edge from top to bottom, or a horizontal one from left to right.
proc pins_along {names layer edge from to} {
    set pitch [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $pitch / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 [expr {$to - ($position - $from)}]] }
            east  { set location [list $::outline(die_width) [expr {$to - ($position - $from)}]] }
            north { set location [list $position $::outline(die_height)] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# keys and results: two pipes beside each partition, the lower pipe number to the north
for {set part 0} {$part < 4} {incr part} {
    set bottom [lindex $::outline(u_part$part) 1]
    set middle [expr {$bottom + $::outline(part_height) / 2}]
    set top [expr {$bottom + $::outline(part_height)}]
    foreach pipe [list [expr {2 * $part}] [expr {2 * $part + 1}]] from [list $middle $bottom] to [list $top $middle] {
        pins_along [concat key${pipe}_valid key${pipe}_ready [top_ports $block key${pipe}_data*]] M4 west $from $to
        pins_along [concat res${pipe}_valid [top_ports $block res${pipe}_data*]] M4 east $from $to
    }
}

# ring over the north-west strip, where the ring master sits
set ring [concat ring_in_valid [top_ports $block ring_in_data*] ring_out_valid [top_ports $block ring_out_data*]]
pins_along $ring M5 north $::outline(margin) [expr {$::outline(part_x) + $::outline(part_width) / 3}]

# Both clocks and the ring reset enter under the west column, where the roots of their trees sit.
set west_x [expr {$::outline(margin) + 0.3}]
foreach name {core_clk ring_clk ring_rst_n} {
    place_pin -pin_name $name -layer M5 -location [list $west_x 0] -force_to_die_boundary
    set west_x [expr {$west_x + 0.48}]
}

# The core reset, the scan enable and all chains enter under the east column: the partitions' chains
# by partition and chain, then the top's own.
set names [list core_rst_n scan_en]
for {set port 0} {$port < 36} {incr port} { lappend names scan_in\[$port\] scan_out\[$port\] }
set east_left [expr {$::outline(part_x) + $::outline(part_width) + 0.5}]
pins_along $names M5 south $east_left [expr {$::outline(die_width) - $::outline(margin) - 0.5}]
