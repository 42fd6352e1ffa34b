# Outline of mfib: the die, the top's regions of rows and the fence plan of the pair channels

source [file join [file dirname [info script]] groups.tcl]

# The flow sources this inside a procedure, so what the procedures below share is declared global.
global block groups group_area group_sinks part_width part_pin_x trunk_span write_pins clock_x
global route_usage band_usage across_per_um band_per_um margin

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row 0.27
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc rows_up {length} { return [expr {ceil($length / 0.27 - 1e-6) * 0.27}] }
proc sites_up {length} { return [expr {ceil($length / 0.054 - 1e-6) * 0.054}] }
proc area_of {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }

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
set memory_block [expr {[llength $memories] * ($memory_width + 2 * $halo_x) * ($memory_height + 2 * $halo_y)}]

# The partition's pins by edge, x along the south edge from its west end
set part_pin_x {}
foreach mterm [$part getMTerms] {
    set box [$mterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < 1.0} {
        set x 0.0
    } elseif {$x > $part_width - 1.0} {
        set x $part_width
    }
    dict set part_pin_x [$mterm getName] $x
    if {$y < 1.0 && [string match wr_* [$mterm getName]]} { lappend write_pins $x }
}
set clock_x [dict get $part_pin_x core_clk]
if {![info exists write_pins]} { set write_pins {} }

# ---------------------------------------------------------------- cells by region

# Each flop counts at the size of its scan twin, and each port at the size of the buffer that
# placement will put beside it.
set groups [mfib_groups $block]
set names {west north east pair01 pair23 middle}
foreach name $names { set cells($name) 0.0 }
set group_area {}
set scan_growth 0.0
source $::env(KIT_SCAN_TWINS)
dict for {inst group} $groups {
    set master [$inst getMaster]
    set area [area_of $master]
    if {[dict exists $scan_twins [$master getName]]} {
        set growth [expr {[area_of [$db findMaster [dict get $scan_twins [$master getName]]]] - $area}]
        set area [expr {$area + $growth}]
        set scan_growth [expr {$scan_growth + $growth}]
    }
    set region [lindex $group 0]
    set cells($region) [expr {$cells($region) + $area}]
    set key [join $group /]
    dict set group_area $key [expr {([dict exists $group_area $key] ? [dict get $group_area $key] : 0.0) + $area}]
}
set port_buffer [area_of [$db findMaster $::env(FLOOR_PORT_BUFFER)]]
set port_area 0.0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set region [mfib_port_region $bterm]
    if {$region eq ""} continue
    set cells($region) [expr {$cells($region) + $port_buffer}]
    set port_area [expr {$port_area + $port_buffer}]
}
set cell_area 0.0
foreach name $names { set cell_area [expr {$cell_area + $cells($name)}] }

# Inputs whose budget lets their data change at the mean clock arrival need hold padding at the
# fast corner, since the 5% derates part the early reference from the late capture by about 60 ps
# there: about four buffers a bit before the key stage (top-cts-18). The padding does not exist
# at the start, so it counts in the rows that a region needs but not as cells.
foreach name $names { set padding($name) 0.0 }
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $::env(FLOOR_HOLD_PORTS) [$bterm getName]]} continue
    set region [mfib_port_region $bterm]
    if {$region eq ""} continue
    set padding($region) [expr {$padding($region) + $::env(FLOOR_PORT_HOLD)}]
}

# Each fence group keeps room for its own clock tree: a leaf buffer for every few of its
# registers, and the driver and delay chain that balance it to the partitions. The room counts in
# the rows but not as cells.
set group_sinks {}
dict for {inst group} $groups {
    if {[mfib_is_register [$inst getMaster]]} { dict incr group_sinks [join $group /] }
}
proc tree_reserve {key} {
    global group_sinks
    set sinks [expr {[dict exists $group_sinks $key] ? [dict get $group_sinks $key] : 0}]
    return [expr {$sinks ? $::env(FLOOR_TREE_CHAIN) + $sinks * $::env(FLOOR_TREE_AREA) : 0.0}]
}
foreach name $names { set reserve($name) 0.0 }
dict for {key area} $group_area {
    set region [lindex [split $key /] 0]
    set reserve($region) [expr {$reserve($region) + [tree_reserve $key]}]
}

puts [format "outline: partition %.3f x %.3f um, clock pin at x %.3f, memory %s %.3f x %.3f um with halo %.2f" \
      $part_width $part_height $clock_x [$memory getName] $memory_width $memory_height $halo_x]
puts [format "outline: top cells %.0f um2 (scan %.0f, port buffers %.0f): west %.0f, north %.0f, east %.0f, pair channels %.0f and %.0f" \
      $cell_area $scan_growth $port_area $cells(west) $cells(north) $cells(east) $cells(pair01) $cells(pair23)]

# ---------------------------------------------------------------- fixed regions

# The west column holds the valid-and-ready gates, the port buffers of the keys and the H's riser,
# at its floor width unless its cells need more. The middle gap is the fewest rows that tapcell
# keeps between two blocks, and keeps them only at the H's buffer stops: the crossbar's west end,
# every repeat along it to the partitions' clock x, and on at the same pitch to the partitions'
# east edge, whence the east column is fed. Each stop is long enough to take a pair of M7 straps,
# which feed its rails. The stop at the clock x, at the die's centre, is longer, for the reset
# synchronizers and pipeline, which reach every unit and partition from there.
set utilization $::env(FLOOR_UTILIZATION)
set margin $::env(FLOOR_MARGIN)
set limit $::env(FLOOR_REGION_LIMIT)
set middle_gap [expr {$::env(FLOOR_MIDDLE_GAP_ROWS) * $row}]
set stop_length [sites_up $::env(FLOOR_H_STOP)]
set centre_length [sites_up $::env(FLOOR_CENTRE_STOP)]
set hops [expr {int(ceil($clock_x / $::env(FLOOR_H_REPEAT)))}]
set stops {}
for {set hop 0} {$hop <= $hops} {incr hop} { lappend stops [expr {$clock_x * $hop / $hops}] }
set east_hops [expr {int(ceil(($part_width - $clock_x) / $::env(FLOOR_H_REPEAT)))}]
for {set hop 1} {$hop < $east_hops} {incr hop} {
    lappend stops [expr {$clock_x + ($part_width - $clock_x) * $hop / $east_hops}]
}
lappend stops [expr {$part_width - $stop_length / 2}]

# The core reset's first stage stands in two more stops, either side of the centre, on its way to
# the west column and the east column.
set reset_stops [list [expr {$clock_x - $::env(FLOOR_RESET_HOP)}] [expr {$clock_x + $::env(FLOOR_RESET_HOP)}]]
set west_floor [sites_up $::env(FLOOR_MIN_COLUMN)]

# ---------------------------------------------------------------- pair channels

# Each channel is as tall as its fence boxes need, and grows by a band without rows where its long
# east-west wires need more tracks than the rows leave. The fence plan lays the trunk register at
# the west end and the counter segments east of it, segment 0 at the east end, with equal gaps for
# the hop registers and the repair buffers. The trunk's box is as wide as the M7 tracks that its
# inputs need to come down over the partitions.
set route_usage $::env(FLOOR_ROUTE_USAGE)
set band_usage $::env(FLOOR_BAND_USAGE)
set across_per_um [expr {1 / 0.048 + 1 / 0.064}]
set band_per_um [expr {1 / 0.036 + $across_per_um}]
set m7_per_um [expr {(1 - 2 * 0.544 / $::env(PDN_M7_PITCH)) / 0.064}]

proc group_sum {pair kind} {
    global group_area
    set sum 0.0
    dict for {key area} $group_area {
        if {[string match $pair/$kind $key]} { set sum [expr {$sum + $area}] }
    }
    return $sum
}

# nets from cells of other regions into each pair's trunk
set trunk_nets {pair01 0 pair23 0}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set into {}
    set from_north 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $groups $inst]} continue
        lassign [dict get $groups $inst] region kind
        if {$kind eq "trunk" && [$iterm isInputSignal]} { lappend into $region }
        if {$region eq "north" && [$iterm isOutputSignal]} { set from_north 1 }
    }
    if {$from_north} {
        foreach region [lsort -unique $into] { dict incr trunk_nets $region }
    }
}
set trunk_span [expr {max(0.0, ([dict get $trunk_nets pair01] + [dict get $trunk_nets pair23]) / ($route_usage * $m7_per_um))}]

# Where a box that starts at x and holds length of rows ends, past the unfenced stretch at the
# clock x if it reaches that far
proc past_hole {x length} {
    global clock_x
    set hole_west [expr {$clock_x - $::env(FENCE_CLOCK_HOLE) / 2.0}]
    set hole_east [expr {$clock_x + $::env(FENCE_CLOCK_HOLE) / 2.0}]
    if {$x >= $hole_west && $x < $hole_east} { set x $hole_east }
    set end [expr {$x + $length}]
    if {$x < $hole_west && $end > $hole_west} { set end [expr {$end + $hole_east - $hole_west}] }
    return [list $x $end]
}

# Lays out one channel's fence boxes, x from the partitions' west end, for rows of a given height,
# and returns the plan and its gap: the trunk at the west end over the partitions' write pins where
# they face the channel, the counters' own registers at the east end, and the segments between them
# with equal gaps. The two end boxes take the buffers of the wires that leave the channel, so they
# are sized at the lower fence density, and the segments at FENCE_SEGMENT_FILL, which leaves them
# room for repair's buffers. Every box also keeps its clock tree's room.
proc fence_plan {pair rows_height} {
    global part_width trunk_span write_pins
    set plan {}
    set west 0.0
    set trunk [group_sum $pair trunk]
    if {$trunk > 0} {
        set start 0.0
        set area [expr {$trunk / $::env(FENCE_DENSITY) + [tree_reserve $pair/trunk]}]
        set length [expr {max($area / $rows_height, $trunk_span)}]
        if {[llength $write_pins]} {
            set pins [lsort -real $write_pins]
            set start [expr {max(0.0, [lindex $pins 0] - 2.0)}]
            set length [expr {max($length, [lindex $pins end] + 2.0 - $start)}]
        }
        set west [expr {$start + $length}]
        dict set plan trunk [list $start $west]
    }
    set east $part_width
    set ends [group_sum $pair east_end]
    if {$ends > 0} {
        set area [expr {$ends / $::env(FENCE_DENSITY) + [tree_reserve $pair/east_end]}]
        set east [expr {$part_width - $area / $rows_height}]
        dict set plan east_end [list $east $part_width]
    }
    set segments {}
    set used $::env(FENCE_CLOCK_HOLE)
    for {set segment 3} {$segment >= 0} {incr segment -1} {
        set area [group_sum $pair segment$segment]
        if {$area > 0} {
            set length [expr {($area / $::env(FENCE_SEGMENT_FILL) + [tree_reserve $pair/segment$segment]) / $rows_height}]
            lappend segments segment$segment $length
            set used [expr {$used + $length}]
        }
    }
    set gap [expr {($east - $west - $used) / ([llength $segments] / 2 + 1)}]
    set x $west
    foreach {name length} $segments {
        set x [lindex [past_hole $x $gap] 1]
        lassign [past_hole $x $length] x end
        dict set plan $name [list $x $end]
        set x $end
    }
    if {$x > $east + 1e-6} { set gap -1.0 }
    return [list $plan $gap]
}

# Peak count of long nets that run along a channel, from where the plan puts their cells and pins.
# Nets inside a box or between a trunk register and its pins are local and left to the rows.
proc channel_wires {pair plan} {
    global groups block part_pin_x part_width
    set position {}
    dict for {inst group} $groups {
        lassign $group region kind
        if {$kind eq "trunk"} {
            set pins {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                foreach other [$net getITerms] {
                    if {[[[$other getInst] getMaster] getName] eq "mfib_part"} { lappend pins [dict get $part_pin_x [[$other getMTerm] getName]] }
                }
            }
            if {[llength $pins]} {
                dict set position $inst [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
                continue
            }
        }
        if {[string match pair* $region]} {
            if {[dict exists $plan $kind]} {
                lassign [dict get $plan $kind] x0 x1
                dict set position $inst [expr {($x0 + $x1) / 2}]
            }
        } elseif {$region eq "east"} {
            dict set position $inst $part_width
        } else {
            dict set position $inst 0.0
        }
    }
    # Hop registers have no box and stand between the cells that they join. Two passes reach the
    # registers of a chain from both of its ends.
    for {set pass 0} {$pass < 2} {incr pass} {
        dict for {inst group} $groups {
            if {[lindex $group 0] ne $pair || [dict exists $position $inst]} continue
            set sum 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [dict exists $position $neighbour]} {
                        set sum [expr {$sum + [dict get $position $neighbour]}]
                        incr count
                    }
                }
            }
            if {$count} { dict set position $inst [expr {$sum / $count}] }
        }
    }
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ours 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "mfib_part"} {
                set pin [[$iterm getMTerm] getName]
                lappend xs [dict get $part_pin_x $pin]
                continue
            }
            if {![dict exists $groups $inst]} continue
            if {[lindex [dict get $groups $inst] 0] eq $pair} { set ours 1 }
            if {[dict exists $position $inst]} { lappend xs [dict get $position $inst] }
        }
        foreach bterm [$net getBTerms] {
            switch -glob [mfib_port_region $bterm] {
                east { lappend xs $part_width }
                pair* {}
                default { lappend xs 0.0 }
            }
        }
        if {!$ours || [llength $xs] < 2} continue
        set xs [lsort -real $xs]
        if {[lindex $xs end] - [lindex $xs 0] < $::env(FLOOR_LONG_WIRE)} continue
        lappend spans [list [lindex $xs 0] [lindex $xs end]]
    }
    set peak 0
    for {set x 5.0} {$x < $part_width} {set x [expr {$x + 10.0}]} {
        set count 0
        foreach span $spans {
            if {[lindex $span 0] < $x && [lindex $span 1] > $x} { incr count }
        }
        set peak [expr {max($peak, $count)}]
    }
    return $peak
}

# The north strip is a few rows over the whole width, so its own nets run along it as well as its
# wires to the east column. A rough placement of its cells along its length gives the count: each
# cell moves to the mean of what it connects to, and the order is spread evenly over the length.
# The peak count of nets across any point of the strip is the demand.
proc strip_wires {region length fixed_of} {
    global groups block
    set cells {}
    set area {}
    dict for {inst group} $groups {
        if {[lindex $group 0] ne $region} continue
        lappend cells $inst
        set master [$inst getMaster]
        dict set area $inst [expr {double([$master getWidth]) * [$master getHeight]}]
    }
    set count [llength $cells]
    if {!$count} { return 0 }

    # each net's pins: a cell of the strip, or a fixed x
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins {}
        set ours 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $groups $inst] && [lindex [dict get $groups $inst] 0] eq $region} {
                lappend pins [list cell $inst]
                set ours 1
                continue
            }
            set at [$fixed_of $iterm]
            if {$at ne ""} { lappend pins [list fixed $at] }
        }
        foreach bterm [$net getBTerms] {
            set at [$fixed_of $bterm]
            if {$at ne ""} { lappend pins [list fixed $at] }
        }
        if {$ours && [llength $pins] > 1 && [llength $pins] <= 40} { lappend nets $pins }
    }

    set x {}
    set index 0
    foreach inst $cells { dict set x $inst [expr {$length * [incr index] / $count}] }
    for {set pass 0} {$pass < 10} {incr pass} {
        set sum {}
        set weight {}
        foreach pins $nets {
            set total 0.0
            foreach pin $pins {
                lassign $pin kind value
                set total [expr {$total + ($kind eq "cell" ? [dict get $x $value] : $value)}]
            }
            set mean [expr {$total / [llength $pins]}]
            foreach pin $pins {
                lassign $pin kind value
                if {$kind ne "cell"} continue
                dict set sum $value [expr {([dict exists $sum $value] ? [dict get $sum $value] : 0.0) + $mean}]
                dict incr weight $value
            }
        }
        set order {}
        foreach inst $cells {
            set target [expr {[dict exists $weight $inst] ? [dict get $sum $inst] / [dict get $weight $inst] : [dict get $x $inst]}]
            lappend order [list $inst $target]
        }
        set total_area [tcl::mathop::+ {*}[dict values $area]]
        set done 0.0
        foreach entry [lsort -real -index 1 $order] {
            set inst [lindex $entry 0]
            set share [dict get $area $inst]
            dict set x $inst [expr {$length * ($done + $share / 2) / $total_area}]
            set done [expr {$done + $share}]
        }
    }

    set spans {}
    foreach pins $nets {
        set xs [lmap pin $pins { lassign $pin kind value; expr {$kind eq "cell" ? [dict get $x $value] : $value} }]
        set xs [lsort -real $xs]
        lappend spans [list [lindex $xs 0] [lindex $xs end]]
    }
    set peak 0
    for {set at 2.5} {$at < $length} {set at [expr {$at + 5.0}]} {
        set crossing 0
        foreach span $spans {
            if {[lindex $span 0] < $at && [lindex $span 1] > $at} { incr crossing }
        }
        set peak [expr {max($peak, $crossing)}]
    }
    return $peak
}
# what the north strip's cells connect to, along the strip
proc north_fixed {term} {
    global groups part_width
    if {[string match *dbBTerm* $term]} {
        return [expr {[string match ring_* [$term getName]] ? $part_width / 2 : 0.0}]
    }
    set inst [$term getInst]
    if {[dict exists $groups $inst] && [lindex [dict get $groups $inst] 0] ne "east"} { return 0.0 }
    if {[[$inst getMaster] getName] eq "mfib_part"} { return 0.0 }
    return $part_width
}
set north_wires [strip_wires north $part_width north_fixed]

# ---------------------------------------------------------------- sizes

# Long wires take their share of M4 and M6 over the rows, whose cells need the rest, and what is
# left gets a band without rows, where M2 is free as well and the wires may take more of it. A pair
# channel's band is at least FLOOR_TRUNK_BAND, for the trunk's wires that converge on the
# partitions' write pins at its west end.
proc band_for {wires rows_height} {
    global route_usage band_usage across_per_um band_per_um
    set left [expr {$wires - $rows_height * $route_usage * $across_per_um}]
    return [rows_up [expr {max(0.0, $left / ($band_usage * $band_per_um))}]]
}

# Each pair channel takes the fewest rows in which its boxes fit with at least FENCE_GAP between
# them. Its fill then follows from its own cells and not from the rest of the top.
set channel_floor $::env(FLOOR_PAIR_CHANNEL_ROWS)
set channel_most [expr {int(floor($::env(FLOOR_MAX_CHANNEL) / $row))}]
foreach pair {pair01 pair23} {
    for {set rows $channel_floor} {$rows <= $channel_most} {incr rows} {
        lassign [fence_plan $pair [expr {$rows * $row}]] plan($pair) plan_gap($pair)
        if {$plan_gap($pair) >= $::env(FENCE_GAP)} break
    }
    set rows_height($pair) [expr {$rows * $row}]
    set wires($pair) [channel_wires $pair $plan($pair)]
    set band($pair) [expr {max([band_for $wires($pair) $rows_height($pair)], [rows_up $::env(FLOOR_TRUNK_BAND)])}]
    set channel($pair) [expr {$rows_height($pair) + $band($pair)}]
    if {$plan_gap($pair) < $::env(FENCE_GAP) || $channel($pair) > $::env(FLOOR_MAX_CHANNEL)} {
        error [format "outline: the fence boxes of %s do not fit in a channel of %.2f um" $pair $::env(FLOOR_MAX_CHANNEL)]
    }
}

# The north strip's cell rows take its cells at the utilization, to the nearest row as long as they
# stay within the region limit, because a row over the whole width is a large step. Its top rows
# are kept free of its own cells for the repeaters of its long wires to the east column, the ring
# ports' buffers and its clock tree.
set north_floor $::env(FLOOR_MIN_NORTH_ROWS)
set north_free [expr {max($::env(FLOOR_NORTH_FREE_ROWS) * $row, [rows_up [expr {$reserve(north) / $part_width}]])}]
set north_cell_rows [expr {max($north_floor, round($cells(north) / $utilization / $part_width / $row))}]
if {$cells(north) / ($north_cell_rows * $row * $part_width) > $limit} { incr north_cell_rows }
set north_rows [expr {$north_cell_rows * $row + $north_free}]
set band(north) [band_for $north_wires $north_rows]
set north [expr {$north_rows + $band(north)}]

# The middle gap's west stop reaches under the trunk's M7 span, so that the trunk inputs of the
# southern pair get a repeater half-way down.
set trunk_end 0.0
foreach pair {pair01 pair23} {
    if {[dict exists $plan($pair) trunk]} { set trunk_end [expr {max($trunk_end, [lindex [dict get $plan($pair) trunk] 1])}] }
}
set west_stop [sites_up [expr {max($::env(FLOOR_WEST_STOP), $trunk_end)}]]
set middle_rows [expr {($west_stop + ([llength $stops] - 2 + [llength $reset_stops]) * $stop_length + $centre_length) * $middle_gap}]

# Positions from the south, partitions on the placement grid of blocks (0.048 um across, 0.024 um
# up) and rows on the row grid above each partition's top, so that every gap keeps its full rows:
# u_part3 in MX facing u_part2 across a pair channel, the middle gap, u_part1 in MX facing u_part0
# across the other, and the north strip. Each channel's rows sit in its middle, with half of any
# band on either side.
proc grid_up {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }
proc row_up {value} {
    global margin
    return [expr {$margin + ceil(($value - $margin) / 0.27 - 1e-6) * 0.27}]
}
set places {}
set y $margin
foreach {name orient gap} {u_part3 MX pair23 u_part2 R0 middle u_part1 MX pair01 u_part0 R0 north} {
    dict set places $name [list $orient $y]
    set top [expr {$y + $part_height}]
    set first [row_up $top]
    switch $gap {
        middle {
            set spans(middle) [list $first [expr {$first + $middle_gap}]]
            set y [grid_up [expr {$first + $middle_gap}] 0.024]
        }
        north {
            set spans(north_strip) [list $top [expr {$first + $north}] [expr {$first + $band(north)}] [expr {$first + $north}]]
            set core_top [expr {$first + $north}]
        }
        default {
            set below [expr {floor($band($gap) / 2 / $row + 1e-6) * $row}]
            set rows_bottom [expr {$first + $below}]
            set next [grid_up [expr {$first + $channel($gap)}] 0.024]
            set spans($gap) [list $top $next $rows_bottom [expr {$rows_bottom + $rows_height($gap)}]]
            set y $next
        }
    }
}
set height [expr {$core_top - $margin}]
set west [sites_up [expr {max($west_floor, (($cells(west) + $padding(west)) / $utilization + $reserve(west)) / $height)}]]
set west_rows [expr {$west * $height}]

# The east column takes what is left of the rows that the whole top needs at the utilization, as
# long as its cells stay within the region limit of what its tree and the port strip leave, which
# is what its fence holds. Its rows are at least as
# wide as the memories, their halos and the rows beside their pins over their height. Where it
# needs fewer rows than that, the rows north and south of the memories start further east, and
# the band along the partitions is that much wider there.
set memory_stack [expr {[llength $memories] * $memory_height + ([llength $memories] - 1) * 2 * $halo_y}]
set memory_bottom [expr {$margin + round(($height - $memory_stack) / 2 / $row) * $row}]
set memory_top [expr {$memory_bottom + $memory_stack}]
set trim_south [expr {$margin + floor(($memory_bottom - $halo_y - $margin) / $row + 1e-6) * $row}]
set trim_north [expr {$margin + ceil(($memory_top + $halo_y - $margin) / $row - 1e-6) * $row}]
set trimmed_height [expr {$height - ($trim_north - $trim_south)}]

set east_floor [sites_up [expr {$memory_width + 2 * $halo_x + $::env(FLOOR_SRAM_ROWS)}]]
set fixed_rows [expr {$west_rows + $middle_rows + ($rows_height(pair01) + $rows_height(pair23) + $north_rows) * $part_width}]
set strip_rows [expr {$::env(FENCE_PORT_STRIP) * $height}]
set east_rows [expr {max($cell_area / $utilization - $fixed_rows, $cells(east) / $limit + $reserve(east) + $strip_rows)}]
set east_trim 0.0
if {$east_rows + $memory_block > $east_floor * $height} {
    set east [sites_up [expr {($east_rows + $memory_block) / $height}]]
} else {
    set east $east_floor
    set east_trim [expr {floor(($east_floor * $height - $memory_block - $east_rows) / $trimmed_height / 0.054 + 1e-6) * 0.054}]
}

# The punt queue's two halves stand at the ends of the memory stack, each in a box as tall as its
# cells need at the utilization over the rows' width there.
set column_plan {}
set rows_width [expr {$east - $east_trim}]
set half_area [group_sum east punt_north]
if {$half_area > 0} {
    set length [expr {($half_area / $utilization + [tree_reserve east/punt_north]) / $rows_width}]
    dict set column_plan punt_north [list $trim_north [expr {$trim_north + $length}]]
}
set half_area [group_sum east punt_south]
if {$half_area > 0} {
    set length [expr {($half_area / $utilization + [tree_reserve east/punt_south]) / $rows_width}]
    dict set column_plan punt_south [list [expr {$trim_south - $length}] $trim_south]
}

# The east column's own nets run up and down it, past the memories over them on M7, beside
# them over the rows at their pins, or in a band without rows along the partitions' east edge,
# where M3 and M5 are free as well. M5 over the memories carries their own grid, and a band sized
# with it counted there overflowed. The wires along the column are counted as in a channel, at
# every height: each of the column's fence groups stands at the middle of its boxes, the memories
# at their own height, and the partitions' pins, the ports and the other regions where they are.
# The band takes what the tracks over the rows, or over and beside the memories, leave. The count
# leaves out the column's own nets between its cells, so the band is at least FLOOR_EAST_BAND.
proc column_y {term} {
    global groups column_at
    if {[string match *dbBTerm* $term]} {
        switch -glob [$term getName] {
            ring_* { return [dict get $column_at north] }
            scan_* { return [dict get $column_at south] }
            default { return "" }
        }
    }
    set inst [$term getInst]
    if {[dict exists $column_at $inst]} { return [dict get $column_at $inst] }
    if {[[$inst getMaster] getName] eq "mfib_part"} {
        set box [[$term getMTerm] getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
        lassign [dict get $column_at [$inst getName]] orient bottom height
        return [expr {$orient eq "MX" ? $bottom + $height - $pin_y : $bottom + $pin_y}]
    }
    if {![dict exists $groups $inst]} { return "" }
    set group [dict get $groups $inst]
    foreach key [list [join $group /] [lindex $group 0]] {
        if {[dict exists $column_at $key]} { return [dict get $column_at $key] }
    }
    return ""
}
global column_at
set column_at [list north $core_top south $margin middle [lindex $spans(middle) 0] \
    pair01 [lindex $spans(pair01) 2] pair23 [lindex $spans(pair23) 2] east/east [expr {($memory_bottom + $memory_top) / 2}]]
dict for {kind span} $column_plan { dict set column_at east/$kind [expr {([lindex $span 0] + [lindex $span 1]) / 2}] }
dict for {name place} $places {
    lassign $place orient bottom
    dict set column_at $name [list $orient $bottom $part_height]
}
set y $memory_bottom
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $memories] {
    dict set column_at $inst [expr {$y + $memory_height / 2}]
    set y [expr {$y + $memory_height + 2 * $halo_y}]
}


# Each lane's event register and FIFO stand beside that lane's event pins, at the mean height of
# the pins that its registers take directly, and the column's logic at the mean of the registers
# and pins around it.
set lane_pins {}
dict for {inst group} $groups {
    if {![regexp {^u_punt\.g_lane\[(\d+)\]\.} [mfib_plain_name $inst] -> lane]} continue
    dict lappend lane_registers $lane $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "mfib_part"} { dict lappend lane_pins $lane [column_y $other] }
        }
    }
}
dict for {lane ys} $lane_pins {
    set at [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach inst [dict get $lane_registers $lane] { dict set column_at $inst $at }
}
set logic_at {}
dict for {inst group} $groups {
    if {[join $group /] ne "east/east" || [mfib_is_register [$inst getMaster]]} continue
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[mfib_is_register [$neighbour getMaster]] || [[$neighbour getMaster] isBlock]} {
                set y [column_y $other]
                if {$y ne ""} { lappend ys $y }
            }
        }
    }
    dict set logic_at $inst [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : ""}]
}
dict for {inst y} $logic_at { dict set column_at $inst $y }

set spans_past {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set ys {}
    set ours 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        if {[string match *dbITerm* $term] && [dict exists $groups [$term getInst]] && [lindex [dict get $groups [$term getInst]] 0] eq "east"} { set ours 1 }
        set y [column_y $term]
        if {$y ne ""} { lappend ys $y }
    }
    if {!$ours || [llength $ys] < 2} continue
    set ys [lsort -real $ys]
    if {[lindex $ys end] - [lindex $ys 0] >= $::env(FLOOR_LONG_WIRE)} { lappend spans_past [list [lindex $ys 0] [lindex $ys end]] }
}
set m7_over [expr {$route_usage / 0.064}]
set beside [expr {($memory_width + 2 * $halo_x) * $m7_over + $::env(FLOOR_SRAM_ROWS) * $route_usage * $across_per_um}]
set over_rows [expr {($east - $east_trim) * $route_usage * $across_per_um}]
set east_wires 0
set east_short 0.0
set east_at 0.0
for {set at [expr {$margin + 1.0}]} {$at < $core_top} {set at [expr {$at + 2.0}]} {
    set crossing 0
    foreach span $spans_past {
        if {[lindex $span 0] < $at && [lindex $span 1] > $at} { incr crossing }
    }
    set tracks [expr {$at > $memory_bottom && $at < $memory_top ? $beside : $over_rows}]
    if {$crossing - $tracks > $east_short} {
        set east_short [expr {$crossing - $tracks}]
        set east_wires $crossing
        set east_at $at
    }
}
set east_band [sites_up [expr {max($east_short / ($band_usage * $band_per_um), $::env(FLOOR_EAST_BAND))}]]
set east [expr {$east + $east_band}]
# A band without rows between the west column's rows and the partitions carries the column's own
# wires up and down it: the column's 1.89 um of rows left too few tracks where its clock tree and
# hold buffers stand (top-route-9 and top-route-10, 3,207 and 3,294 tracks over).
set west_band [sites_up $::env(FLOOR_WEST_BAND)]
set width [expr {[grid_up [expr {$margin + $west + $west_band}] 0.048] - $margin + $part_width + $east}]

# ---------------------------------------------------------------- report

set region_rows(west) $west_rows
set region_rows(east) [expr {($east - $east_band) * $height - $memory_block - $east_trim * $trimmed_height}]
set region_rows(north) [expr {$north_rows * $part_width}]
set region_rows(pair01) [expr {$rows_height(pair01) * $part_width}]
set region_rows(pair23) [expr {$rows_height(pair23) * $part_width}]
set region_rows(middle) $middle_rows
set row_area 0.0
foreach name {west north east pair01 pair23 middle} { set row_area [expr {$row_area + $region_rows($name)}] }
set start [expr {$cell_area / $row_area}]

puts [format "outline: %d nets into the trunks from the north need %.1f um of M7 over the west ends" \
      [expr {[dict get $trunk_nets pair01] + [dict get $trunk_nets pair23]}] $trunk_span]
foreach pair {pair01 pair23} {
    puts [format "outline: %s channel %.2f um: rows %.2f um for %.0f um2 of cells, %d wires along it, band without rows %.2f um" \
          $pair $channel($pair) $rows_height($pair) $cells($pair) $wires($pair) $band($pair)]
    set line [format "outline: %s fences, gaps %.1f um:" $pair $plan_gap($pair)]
    dict for {name span} $plan($pair) { append line [format " %s %.1f-%.1f" $name {*}$span] }
    puts $line
}
puts [format "outline: north strip %.2f um: rows %.2f um for %.0f um2 of cells, %d wires along it, band without rows %.2f um" \
      $north $north_rows $cells(north) $north_wires $band(north)]
puts [format "outline: east column %.3f um: %d wires along it at y %.1f, band without rows %.3f um and %.3f um more beside the rows north and south of the memories, rows %.3f um (floor %.3f)" \
      $east $east_wires $east_at $east_band $east_trim [expr {$east - $east_band}] $east_floor]
puts [format "outline: west column %.3f um of rows and a band of %.3f um (floor %.3f), middle gap %.2f um with %d stops of %.2f um, the west one %.2f um" \
      $west $west_band $west_floor $middle_gap [expr {[llength $stops] + [llength $reset_stops]}] $stop_length $west_stop]
foreach name {west north east pair01 pair23 middle} {
    puts [format "outline: fill %-7s %7.0f um2 of cells in %7.0f um2 of rows, %5.1f%%, clock tree room %4.0f um2, hold padding %4.0f um2" \
          $name $cells($name) $region_rows($name) [expr {100 * $cells($name) / $region_rows($name)}] $reserve($name) $padding($name)]
}
puts [format "outline: core %.3f x %.3f um, rows %.0f um2, utilization %.1f%%" $width $height $row_area [expr {100 * $start}]]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set aspect [expr {$die_width / $die_height}]
puts [format "outline: die %.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]
foreach name {west north east pair01 pair23} {
    if {$cells($name) / ($region_rows($name) - $reserve($name)) > $limit} {
        puts [format "outline: %s is over %.0f%% of the rows that its clock tree leaves" $name [expr {100 * $limit}]]
    }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

# ---------------------------------------------------------------- for the later steps

set part_x [grid_up [expr {$margin + $west + $west_band}] 0.048]
# The memories stand against the core's east edge with their pins to the west, so that the rows at
# their pins lie beside the band and open to it; rows east of them were a dead end that every wire
# of the punt queue had to enter from its ends (top-route-5).
set memory_x [expr {floor(($die_width - $margin - $halo_x - $memory_width) / 0.054 + 1e-6) * 0.054}]
set file [open $::env(RESULTS_DIR)/outline.tcl w]
puts $file "# written by the floorplan's outline step"
foreach {name value} [list margin $margin west $west west_band $west_band east $east east_band $east_band east_trim $east_trim \
        trim_south $trim_south trim_north $trim_north north $north north_rows $north_rows north_free $north_free \
        middle_gap $middle_gap part_width $part_width part_height $part_height part_x $part_x \
        die_width $die_width die_height $die_height utilization $start clock_x $clock_x \
        memory_bottom $memory_bottom memory_top $memory_top memory_x $memory_x \
        memory_west [expr {$memory_x - $halo_x}] \
        stops $stops east_stops [lmap stop $stops { if {$stop > $clock_x + 0.001} { set stop } else continue }] \
        reset_stops $reset_stops stop_length $stop_length west_stop $west_stop centre_length $centre_length] {
    puts $file [list set ::outline($name) $value]
}

dict for {name place} $places {
    lassign $place orient y
    puts $file [list set ::outline($name) [list $part_x $y $orient]]
}
foreach name {pair01 pair23 middle north_strip} { puts $file [list set ::outline($name) $spans($name)] }
foreach pair {pair01 pair23} {
    dict for {kind span} $plan($pair) {
        puts $file [list set ::outline($pair,$kind) [lmap x $span { expr {$part_x + $x} }]]
    }
}
dict for {kind span} $column_plan { puts $file [list set ::outline(east,$kind) $span] }
close $file
