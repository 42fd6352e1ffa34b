# Clock H of core_clk, all buffers. The riser runs up the west column from the south pin to the
# crossbar's west end in the middle gap, where the root drives the crossbar and the top's own
# registers. The crossbar runs east along the gap with a repeater at every stop to the partitions'
# clock x, where the split sends equal branches north and south on M7 to the two pair channels. Each
# branch buffer there drives the clock pins of the two partitions that face its channel.

source $::env(RESULTS_DIR)/outline.tcl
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

# Puts a buffer with its middle over x in the row at y, or the nearest free sites of that row.
proc place_clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set site [expr {round(0.054 * $dbu)}]
    set bottom [expr {round($y * $dbu)}]
    set top [expr {$bottom + [[$inst getMaster] getHeight]}]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $bottom} continue
        lappend spans [list [$box xMin] [$box xMax]]
        $inst setOrient [$row getOrient]
    }
    set near {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set box [$other getBBox]
        if {[$box yMax] > $bottom && [$box yMin] < $top} { lappend near [list [$box xMin] [$box xMax]] }
    }
    set left [expr {round($x * $dbu) - $width / 2}]
    set left [expr {$left - ($left % $site)}]
    for {set shift 0} {$shift < 200} {incr shift} {
        foreach direction {1 -1} {
            set at [expr {$left + $direction * $shift * $site}]
            set clear 0
            foreach span $spans {
                if {[lindex $span 0] <= $at && $at + $width <= [lindex $span 1]} { set clear 1 }
            }
            foreach span $near {
                if {[lindex $span 1] > $at && [lindex $span 0] < $at + $width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                $inst setLocation $at $bottom
                $inst setPlacementStatus FIRM
                return $inst
            }
        }
    }
    error "clock H: no room for $name near $x $y"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Joins a buffer's output to the given input pins on a new net.
proc drive {name driver loads} {
    set net [new_net $name]
    [$driver findITerm Y] connect $net
    foreach load $loads { $load connect $net }
    $net setDoNotTouch 1
    return $net
}
proc input_of {inst} { return [$inst findITerm A] }

# the middle row of a band, in um
proc band_row {bottom top} {
    set rows [expr {round(($top - $bottom) / 0.27)}]
    return [expr {$bottom + int($rows / 2) * 0.27}]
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
set stop_x [lmap stop $::outline(stops) { expr {$::outline(part_x) + $stop} }]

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
