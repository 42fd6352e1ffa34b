# The top's own registers by region, each region on a clock net of its own. A region's driver stands
# in the region's rows at the x of the H stop that feeds it, so that the tree builder works inside
# that band rather than over the partitions, where no rows stand. The crossbar continues east of the
# split to the partitions' east edge, with a stop about every 100 um, and a tap at each stop feeds
# the regions at its x over M7. The west stop's tap is the H's clock_top_root.

source $::env(RESULTS_DIR)/outline.tcl
source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] cts_buffers.tcl]

# Region of every top register: the fence group that it stands in, with the east column split
# into halves at the punt memories. Each memory gets a driver of its own beside its clock pin, and
# registers outside every fence go with the west column. The clock gates of a region get a region
# of their own, whose delay chain is set by the registers behind them. On one net with the free
# registers, the builder reached the gates up to 140 ps before its last register, and the east
# column's registers came 30 to 50 ps after the partitions' at FF (top-gate-2).
proc clock_region_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set middle [expr {($::outline(memory_bottom) + $::outline(memory_top)) / 2}]
    set half [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu < $middle ? "south" : "north"}]
    if {[[$inst getMaster] isBlock]} { return east_memory_$half }
    set fence [$inst getGroup]
    if {$fence eq "NULL"} {
        set region west
    } else {
        set name [$fence getName]
        set region [expr {$name eq "east" ? "east_$half" : $name}]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} { append region _gates }
    return $region
}

# the row nearest y, or the next one up or down
proc clock_row {y {way round}} {
    set rows [expr {($y - $::outline(margin)) / 0.27}]
    switch $way {
        ceil    { set rows [expr {ceil($rows - 1e-6)}] }
        floor   { set rows [expr {floor($rows + 1e-6)}] }
        default { set rows [expr {round($rows)}] }
    }
    return [expr {$::outline(margin) + $rows * 0.27}]
}

# Box of a region's rows in um, from its fence, or the west column, or the rows east of the memories
proc clock_region_box {name} {
    regsub {_gates$} $name {} name
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$name eq "west"} {
        set top [expr {$::outline(die_height) - $::outline(margin)}]
        return [list $::outline(margin) $::outline(margin) [expr {$::outline(margin) + $::outline(west)}] $top]
    }
    if {[string match east_memory_* $name]} {
        set west [expr {$::outline(part_x) + $::outline(part_width) + $::outline(east_band)}]
        set east 1e9
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] && [$master getName] ne "mfib_part"} {
                set east [expr {min($east, double([[$inst getBBox] xMin]) / $dbu)}]
            }
        }
        set middle [expr {($::outline(memory_bottom) + $::outline(memory_top)) / 2}]
        set bottom [expr {$name eq "east_memory_south" ? $::outline(memory_bottom) : $middle}]
        set top [expr {$name eq "east_memory_south" ? $middle : $::outline(memory_top)}]
        return [list $west $bottom $east $top]
    }
    set fence [$block findGroup [expr {$name in {east_north east_south} ? "east" : $name}]]
    if {$fence eq "NULL"} { error "clock regions: no fence group for $name" }
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    foreach box [[$fence getRegion] getBoundaries] {
        set x0 [expr {min($x0, double([$box xMin]) / $dbu)}]
        set y0 [expr {min($y0, double([$box yMin]) / $dbu)}]
        set x1 [expr {max($x1, double([$box xMax]) / $dbu)}]
        set y1 [expr {max($y1, double([$box yMax]) / $dbu)}]
    }
    switch $name {
        east_north { set y0 [clock_row [expr {$::outline(memory_top) + 0.54}] ceil] }
        east_south { set y1 [clock_row [expr {$::outline(memory_bottom) - 0.54}] floor] }
    }
    return [list $x0 $y0 $x1 $y1]
}

# Buffers and sinks below a driver, through the tree's buffers and inverters. The sinks behind a
# clock gate are the registers that it drives.
proc clock_tree_below {driver} {
    set buffers {}
    set sinks {}
    set front [list $driver]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            set net [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "Z"}]] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    lappend buffers $load
                    lappend next $load
                } elseif {[string match ICG* $master]} {
                    foreach gated [[[$load findITerm GCLK] getNet] getITerms] {
                        if {[$gated isInputSignal]} { lappend sinks $gated }
                    }
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set front $next
    }
    return [list $buffers $sinks]
}

# The x of the VDD M7 strap nearest to x, within lo and hi and half a strap pitch of x, else x.
# A region's driver and its delay chain draw most of a stop's current, and the stop's rails are
# fed only at the straps' via stacks: ten delay buffers 3 to 4 um from the stack dropped 12 mV on
# the rails of the reset's east stop (static drop of top-signoff-3's layout with each partition's
# power spread over its straps).
proc supply_strap_x {x lo hi} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best $x
    set reach [expr {$::env(PDN_M7_PITCH) / 2.0}]
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {$centre < $lo || $centre > $hi || abs($centre - $x) > $reach} continue
            if {abs($centre - $x) < abs($best - $x) || $best == $x} { set best $centre }
        }
    }
    return $best
}

# Region drivers by region, from their names
proc clock_region_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_region_(.+)$} [$inst getName] -> name]} { dict set drivers $name $inst }
    }
    return $drivers
}

# Builds the crossbar's east stops, the taps, and each region's driver and net, on the standing H,
# and returns the regions.
proc build_clock_regions {} {
    set block [ord::get_db_block]
    set buffer $::env(CLOCK_H_BUFFER)
    set top_net [$block findNet core_clk_top]
    set own [$block findInst clock_top_root]
    if {$top_net eq "NULL" || $own eq "NULL"} { error "clock regions: core_clk_top or clock_top_root is missing; the clock H has not been built" }

    # sinks by region
    set sinks {}
    foreach iterm [$top_net getITerms] {
        if {![$iterm isInputSignal]} continue
        dict lappend sinks [clock_region_of [$iterm getInst]] $iterm
    }

    # stops: the crossbar's own up to the split, then east of it to the partitions' east edge
    set part_x $::outline(part_x)
    lassign $::outline(middle) gap_bottom gap_top
    set gap_row [band_row $gap_bottom $gap_top]
    set crossbar {}
    foreach stop [lrange $::outline(stops) 1 end] {
        if {$stop <= $::outline(clock_x) + 0.001} { lappend crossbar $stop }
    }
    if {[info exists ::outline(east_stops)]} {
        set east_stops $::outline(east_stops)
    } else {
        set hop [expr {$::outline(clock_x) / [llength $crossbar]}]
        set last [expr {$::outline(part_width) - $::outline(stop_length) / 2}]
        set east_stops {}
        for {set x [expr {$::outline(clock_x) + $hop}]} {$x < $last - $hop / 2} {set x [expr {$x + $hop}]} { lappend east_stops $x }
        lappend east_stops $last
    }
    set stop_x [list [expr {$part_x + $::outline(west_stop) / 2}]]
    set arriving [list NULL]
    set index 1
    foreach stop $crossbar {
        set name [expr {$index == [llength $crossbar] ? "clock_h_split" : "clock_h_bar$index"}]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "clock regions: no $name in the H" }
        lappend stop_x [expr {$part_x + $stop}]
        lappend arriving [[$inst findITerm A] getNet]
        incr index
    }
    set split_stop [expr {[llength $stop_x] - 1}]

    # crossbar east of the split, a repeater at each stop but the last
    set held {}
    set feed [lindex $arriving end]
    set index [llength $crossbar]
    foreach x $east_stops {
        set repeater [place_clock_buffer clock_h_bar$index $buffer [lindex $stop_x end] [expr {$gap_row - 0.27}]]
        attach [input_of $repeater] $feed
        lappend held $repeater
        incr index
        set feed [drive clock_h_bar_net$index $repeater {}]
        lappend stop_x [expr {$part_x + $x}]
        lappend arriving $feed
    }

    # region drivers in their own rows at the x of the nearest stop
    set drivers {}
    set column {}
    set east_edge [expr {$part_x + $::outline(part_width)}]
    foreach name [lsort [dict keys $sinks]] {
        lassign [clock_region_box $name] x0 y0 x1 y1
        set in_column [expr {$x0 > $east_edge}]
        dict set column $name $in_column
        set middle [expr {($x0 + $x1) / 2}]
        set stop 0
        for {set index 1} {$index < [llength $stop_x]} {incr index} {
            if {abs([lindex $stop_x $index] - $middle) < abs([lindex $stop_x $stop] - $middle)} { set stop $index }
        }
        if {$name eq "north"} { set stop $split_stop }

        # A driver stands at its stop's x where that lies in the band, and else in the band's middle,
        # as in the east column, whose regions are driven from their middle.
        set x [lindex $stop_x $stop]
        if {$x < $x0 + 1.0 || $x > $x1 - 1.0 || $in_column} { set x [expr {($x0 + $x1) / 2}] }
        set x [supply_strap_x $x [expr {$x0 + 1.0}] [expr {$x1 - 1.0}]]
        set y [clock_row [expr {$in_column ? ($y0 + $y1) / 2 : [band_row $y0 $y1]}]]
        # clock gates' driver two rows above the free registers'
        if {[string match *_gates $name]} { set y [expr {$y + 0.54}] }

        # A memory's driver stands at the height of its clock pin, near the east end of the rows
        # beside the memories. On top-floorplan-8 only 0.94 um of those rows lie outside the east
        # fence, where the tree's own cells do not fit.
        if {[string match east_memory_* $name]} {
            lassign [[lindex [dict get $sinks $name] 0] getAvgXY] - - pin_y
            set y [clock_row [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]]
            set x [expr {$x1 - 0.6}]
        }
        # The west column's driver, and so its delay chain, stands in the middle gap's west stop
        # beside the H's root: in the column's 1.89 um its chain and the key stage pushed each
        # other 20 um along the column, whose wires then overflowed (top-route-9).
        if {$name eq "west"} {
            set x [expr {$part_x + $::env(CTS_WEST_DRIVER_X)}]
            set y [clock_row [lindex $::outline(middle) 0] ceil]
        }
        set driver [place_clock_buffer clock_region_$name $::env(CTS_REGION_BUFFER) $x $y 1]
        drive core_clk_$name $driver [dict get $sinks $name]
        [[$driver findITerm Y] getNet] setDoNotTouch 0
        lappend held $driver
        dict set drivers $name $driver
        dict lappend fed $stop $name
        puts [format "clock regions: %-16s %5d sinks, driver at (%.1f %.1f) from the stop at x %.1f" \
              $name [llength [dict get $sinks $name]] $x $y [lindex $stop_x $stop]]
    }

    # Taps: the west stop's is the H's own, one a stop elsewhere, and a second at the east stop
    # for the east column. The north strip is fed through a repeater in pair01's clock hole.
    dict for {stop names} $fed {
        set east {}
        set rest {}
        foreach name $names {
            if {[dict get $column $name]} { lappend east $name } else { lappend rest $name }
        }
        set x [lindex $stop_x $stop]
        foreach part [list $rest $east] suffix {"" _east} row [list $gap_bottom [expr {$gap_bottom + 0.27}]] {
            if {![llength $part]} continue
            if {$stop == 0 && $suffix eq ""} {
                set tap $own
                set net $top_net
            } else {
                set tap [place_clock_buffer clock_h_tap$stop$suffix $buffer $x $row]
                attach [input_of $tap] [lindex $arriving $stop]
                set net [drive clock_h_tap_net$stop$suffix $tap {}]
            }
            lappend held $tap
            foreach name $part {
                set driver [dict get $drivers $name]
                if {$name eq "north"} {
                    lassign $::outline(pair01) - - bottom top
                    set riser [place_clock_buffer clock_h_north_riser $buffer [expr {$x + 3.0}] [band_row $bottom $top] 1]
                    lappend held $riser
                    attach [input_of $riser] $net
                    drive clock_h_north_riser_net $riser [list [input_of $driver]]
                } else {
                    attach [input_of $driver] $net
                }
            }
        }
    }

    # Repair must leave these as they are.
    foreach inst $held { $inst setDoNotTouch 1 }
    return [dict keys $drivers]
}

# Clock arrival in ps at a pin for one scene, midway between early and late as the port budgets
# count it, or empty where the clock does not reach the pin
proc clock_pin_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2}]
}

# Mean, least and greatest arrival, worst slew and the count of sinks of each region, and
# the same at the partition pins, for one scene. With sample set, a region's mean is taken over
# at most that many of its registers, evenly spread over its leaves.
proc clock_region_arrivals {scene {sample 0}} {
    set found {}
    set pins {}
    dict for {name driver} [clock_region_drivers] {
        lassign [clock_tree_below $driver] buffers sinks
        set step [expr {$sample > 0 ? max(1, [llength $sinks] / $sample) : 1}]
        for {set index 0} {$index < [llength $sinks]} {incr index $step} {
            set iterm [lindex $sinks $index]
            dict lappend pins $name [get_pins -of_objects [get_nets [[$iterm getNet] getName]] \
                -filter "full_name == [string map {\\ {}} [$iterm getName /]]"]
        }
    }
    dict set pins partition_pins [get_pins u_part*/core_clk]
    dict for {name list} $pins {
        set times {}
        set slew 0.0
        foreach pin $list {
            set time [clock_pin_arrival $pin $scene]
            if {$time eq ""} continue
            lappend times $time
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {![llength $times]} continue
        dict set found $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $slew [llength $times]]
    }
    return $found
}
