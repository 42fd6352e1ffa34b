# Clock H of core_clk, all buffers. The riser runs up the west column from the south pin to the
# crossbar's west end in the middle gap, where the root drives the crossbar and clock_top_root,
# whose registers the clock tree step splits by region. The crossbar runs east along the gap with a
# repeater at every stop to the partitions' clock x, where the split sends equal branches north and
# south on M7 to the two pair channels. Each branch buffer there drives the clock pins of the two
# partitions that face its channel.

source $::env(RESULTS_DIR)/outline.tcl
source [file join [file dirname [info script]] cts_buffers.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer $::env(CLOCK_H_BUFFER)

set port_net [[$block findBTerm core_clk] getNet]
set part_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mfib_part"} {
        dict set part_pins [[$iterm getInst] getName] $iterm
    } elseif {[$iterm isInputSignal]} {
        lappend top_sinks $iterm
    }
}

# stops: the riser in the west column, the crossbar's in the middle gap, the branches in the channels
set column_x [expr {$::outline(margin) + $::outline(west) / 2}]
lassign $::outline(middle) gap_bottom gap_top
set gap_row [band_row $gap_bottom $gap_top]
set clock_x [expr {$::outline(part_x) + $::outline(clock_x)}]
lassign $::outline(pair01) - - rows_bottom rows_top
set pair01_row [band_row $rows_bottom $rows_top]
lassign $::outline(pair23) - - rows_bottom rows_top
set pair23_row [band_row $rows_bottom $rows_top]
# The crossbar ends at the split. Stops east of the clock x are built with the region trees.
set stop_x {}
foreach stop $::outline(stops) {
    if {$stop <= $::outline(clock_x) + 0.001} { lappend stop_x [expr {$::outline(part_x) + $stop}] }
}

set riser_stops [expr {max(1, int(ceil(($gap_row - $::outline(margin)) / $::env(FLOOR_H_REPEAT))))}]
set risers {}
for {set stop 0} {$stop < $riser_stops} {incr stop} {
    set y [expr {$::outline(margin) + round(($gap_row - $::outline(margin)) * $stop / $riser_stops / 0.27) * 0.27}]
    lappend risers [place_clock_buffer clock_h_riser$stop $buffer $column_x $y]
}
set root [place_clock_buffer clock_h_root $buffer [expr {[lindex $stop_x 0] + 1.0}] $gap_row]
set own [place_clock_buffer clock_top_root $buffer [expr {[lindex $stop_x 0] + 1.0}] [expr {$gap_row + 0.27}]]
set repeaters [list [place_clock_buffer clock_h_middle $buffer [expr {[lindex $stop_x 0] + 2.5}] [expr {$gap_row - 0.27}]]]
foreach x [lrange $stop_x 1 end-1] {
    lappend repeaters [place_clock_buffer clock_h_bar[llength $repeaters] $buffer $x $gap_row]
}
set split [place_clock_buffer clock_h_split $buffer $clock_x $gap_row]
set north [place_clock_buffer clock_h_north $buffer $clock_x $pair01_row]
set south [place_clock_buffer clock_h_south $buffer $clock_x $pair23_row]

# wiring from the port to the partitions' pins, and the top's own sinks on a net of their own
foreach iterm [dict values $part_pins] { $iterm disconnect }
foreach iterm $top_sinks { $iterm disconnect }
[[lindex $risers 0] findITerm A] connect $port_net
set nets {}
set chain [concat $risers [list $root]]
for {set stage 1} {$stage < [llength $chain]} {incr stage} {
    lappend nets [drive clock_h_riser_net$stage [lindex $chain [expr {$stage - 1}]] [list [input_of [lindex $chain $stage]]]]
}
lappend nets [drive clock_h_root_net $root [list [input_of [lindex $repeaters 0]] [input_of $own]]]
set chain [concat $repeaters [list $split]]
for {set stage 1} {$stage < [llength $chain]} {incr stage} {
    lappend nets [drive clock_h_bar_net$stage [lindex $chain [expr {$stage - 1}]] [list [input_of [lindex $chain $stage]]]]
}
lappend nets [drive clock_h_branch_net $split [list [input_of $north] [input_of $south]]]
lappend nets [drive clock_h_pair01 $north [list [dict get $part_pins u_part0] [dict get $part_pins u_part1]]]
lappend nets [drive clock_h_pair23 $south [list [dict get $part_pins u_part2] [dict get $part_pins u_part3]]]
set top_net [new_net core_clk_top]
[$own findITerm Y] connect $top_net
foreach iterm $top_sinks { $iterm connect $top_net }

# Repair must leave the H as it is built.
foreach inst [concat $risers $repeaters [list $root $split $north $south]] { $inst setDoNotTouch 1 }

# Manhattan length from the root's output to each partition pin, as the router will lay it
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc span {from to} {
    lassign [pin_xy $from] x1 y1
    lassign [pin_xy $to] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set crossbar [span [$root findITerm Y] [[lindex $repeaters 0] findITerm A]]
set chain [concat $repeaters [list $split]]
for {set stage 1} {$stage < [llength $chain]} {incr stage} {
    set crossbar [expr {$crossbar + [span [[lindex $chain [expr {$stage - 1}]] findITerm Y] [[lindex $chain $stage] findITerm A]]}]
}
foreach {branch parts} [list $north {u_part0 u_part1} $south {u_part2 u_part3}] {
    set branch_length [span [$split findITerm Y] [$branch findITerm A]]
    foreach name $parts {
        set stub [span [$branch findITerm Y] [dict get $part_pins $name]]
        puts [format "clock H: %s/core_clk crossbar %.2f + branch %.2f + stub %.2f = %.2f um after the root" \
              $name $crossbar $branch_length $stub [expr {$crossbar + $branch_length + $stub}]]
    }
}
puts [format "clock H: %d risers, the root, the middle buffer and %d crossbar repeaters, the split, two branch buffers, all %s" \
      [llength $risers] [expr {[llength $repeaters] - 1}] $buffer]
puts "clock H: [llength $top_sinks] top sinks on core_clk_top"
