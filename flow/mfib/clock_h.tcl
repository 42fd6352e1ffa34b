# Clock H of core_clk. The trunk runs up the west column from the south pin to the middle gap, the
# crossbar runs east along the gap to the partitions' clock pins, and equal branches go north and south
# from there to the two pair channels, where each branch buffer drives the clock pins of its two
# partitions. The top's own registers hang on a net of their own from the root, for the tree that follows.

source $::env(RESULTS_DIR)/outline.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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
lassign [[dict get $part_pins u_part0] getAvgXY] found pin_x pin_y
set trunk_x [expr {double($pin_x) / $dbu}]

# the middle row of a band between two heights, in um
proc band_row {bottom top} {
    set rows [expr {round(($top - $bottom) / 0.27)}]
    return [expr {$bottom + int($rows / 2) * 0.27}]
}
set height $::outline(part_height)
set column_x [expr {$::outline(margin) + $::outline(west) / 2}]
set root_row $::outline(margin)
set pair23_row [band_row [expr {[lindex $::outline(u_part3) 1] + $height}] [lindex $::outline(u_part2) 1]]
set middle_row [expr {[lindex $::outline(u_part2) 1] + $height}]
set pair01_row [band_row [expr {[lindex $::outline(u_part1) 1] + $height}] [lindex $::outline(u_part0) 1]]

# Puts a buffer with its input pin over x in the row at y, clear of the taps already there.
proc place_clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set site [expr {round(0.054 * $dbu)}]
    set left [expr {round($x * $dbu) - $width / 2}]
    set left [expr {$left - ($left % $site)}]
    set bottom [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $bottom} { $inst setOrient [$row getOrient]; break }
    }
    set top [expr {$bottom + [[$inst getMaster] getHeight]}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $bottom} { lappend rows [list [$box xMin] [$box xMax]] }
    }
    set near {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set box [$other getBBox]
        if {[$box yMax] > $bottom && [$box yMin] < $top} { lappend near [list [$box xMin] [$box xMax]] }
    }
    for {set shift 0} {$shift < 40} {incr shift} {
        foreach direction {1 -1} {
            set at [expr {$left + $direction * $shift * $site}]
            set clear 0
            foreach span $rows {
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

set root [place_clock_buffer clock_h_root BUFx16f_ASAP7_75t_L $column_x $root_row]
set top [place_clock_buffer clock_top_root BUFx16f_ASAP7_75t_L $column_x [expr {$root_row + 0.27}]]
set middle [place_clock_buffer clock_h_middle BUFx16f_ASAP7_75t_L $column_x $middle_row]
set north [place_clock_buffer clock_h_north BUFx24_ASAP7_75t_L $trunk_x $pair01_row]
set south [place_clock_buffer clock_h_south BUFx24_ASAP7_75t_L $trunk_x $pair23_row]

# wiring: the port drives the two roots, the H runs to the partitions, the top's sinks move over
foreach iterm [dict values $part_pins] { $iterm disconnect }
foreach iterm $top_sinks { $iterm disconnect }
[$root findITerm A] connect $port_net
[$top findITerm A] connect $port_net
set trunk [new_net clock_h_trunk]
[$root findITerm Y] connect $trunk
[$middle findITerm A] connect $trunk
set bar [new_net clock_h_bar]
[$middle findITerm Y] connect $bar
[$north findITerm A] connect $bar
[$south findITerm A] connect $bar
set pair01 [new_net clock_h_pair01]
[$north findITerm Y] connect $pair01
[dict get $part_pins u_part0] connect $pair01
[dict get $part_pins u_part1] connect $pair01
set pair23 [new_net clock_h_pair23]
[$south findITerm Y] connect $pair23
[dict get $part_pins u_part2] connect $pair23
[dict get $part_pins u_part3] connect $pair23
set own [new_net core_clk_top]
[$top findITerm Y] connect $own
foreach iterm $top_sinks { $iterm connect $own }

# Repair must leave the H as it is built.
foreach inst [list $root $middle $north $south] { $inst setDoNotTouch 1 }
foreach net [list $trunk $bar $pair01 $pair23] { $net setDoNotTouch 1 }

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
set trunk_length [span [$root findITerm Y] [$middle findITerm A]]
lassign [pin_xy [$middle findITerm Y]] middle_x middle_y
foreach {branch parts} [list $north {u_part0 u_part1} $south {u_part2 u_part3}] {
    lassign [pin_xy [$branch findITerm A]] branch_x branch_y
    set bar_length [expr {abs($branch_x - $middle_x)}]
    set branch_length [expr {abs($branch_y - $middle_y)}]
    foreach name $parts {
        set stub [span [$branch findITerm Y] [dict get $part_pins $name]]
        puts [format "clock H: %s/core_clk trunk %.2f + crossbar %.2f + branch %.2f + stub %.2f = %.2f um" \
              $name $trunk_length $bar_length $branch_length $stub [expr {$trunk_length + $bar_length + $branch_length + $stub}]]
    }
}
puts "clock H: [llength $top_sinks] top sinks on core_clk_top"
