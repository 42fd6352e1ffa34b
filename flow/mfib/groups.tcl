# Which top region, and which fence group inside it, each standard cell of mfib serves

# Registers go by their unit. A pair channel's counters go by segment. The counters' registers
# outside the segments (step and reset inputs, read return) stand at the channel's east end, and
# the trunk register at its west end. The reset synchronizers stand in the middle gap at the die's
# centre. The first stage of the core reset stands in each pair channel at the clock x, beside the
# partitions' reset pins, and in the middle gap's reset stops either side of the centre, and the
# west column's stages at the middle gap's west stop, so that no stage is more than about 150 um
# from the next. The punt queue's two arbitration halves stand at the north and south ends of the
# memory stack, beside the lanes that they serve.
proc mfib_group_of_register {name} {
    if {[regexp {^u_reset\.(part_reset\[([0-3])\]|channel_hop\[([01])\])} $name -> - part pair]} {
        if {$part eq ""} { set part [expr {2 * $pair}] }
        return [list [expr {$part < 2 ? "pair01" : "pair23"}] reset]
    }
    if {[regexp {^u_reset\.west_hop} $name]} { return {middle reset_west} }
    if {[regexp {^u_reset\.east_hop} $name]} { return {middle reset_east} }
    if {[regexp {^(west_column_hop|west_column_pad|keys_hold)(\$|$)} $name]} { return {middle west_stop} }
    if {[regexp {^u_counters([01])\.g_segment\[(\d+)\]\.} $name -> pair segment]} {
        return [list [expr {$pair ? "pair23" : "pair01"}] segment$segment]
    }
    if {[regexp {^u_counters([01])\.} $name -> pair]} {
        return [list [expr {$pair ? "pair23" : "pair01"}] east_end]
    }
    if {[regexp {^u_trunk([01])\.} $name -> pair]} {
        return [list [expr {$pair ? "pair23" : "pair01"}] trunk]
    }
    if {[regexp {^u_punt\.g_half\[0\]\.} $name]} { return {east punt_north} }
    if {[regexp {^u_punt\.g_half\[1\]\.} $name]} { return {east punt_south} }
    if {[regexp {^(u_stats|u_punt)\.} $name]} { return {east east} }
    if {[regexp {^(u_ring_master|u_bridge|u_write_sched)\.} $name]} { return {north north} }
    if {[regexp {^u_reset\.} $name]} { return {middle reset} }
    return {west west}
}

proc mfib_is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc mfib_plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Returns a dict from instance to {region group}, for every standard cell. Logic goes with the
# registers or memory that it reaches first, going forward through the fewest cells, and logic that
# reaches none (key gating and port glue) stays west.
proc mfib_groups {block} {
    set found {}
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[$master getName] ne "mfib_part"} { lappend queue [list $inst {east east}] }
            continue
        }
        if {[$master getType] ne "CORE"} continue
        if {[mfib_is_register $master]} {
            set group [mfib_group_of_register [mfib_plain_name $inst]]
            dict set found $inst $group
            lappend queue [list $inst $group]
        }
    }

    # backwards from every register and memory at once, one level of logic a pass
    while {[llength $queue]} {
        set next {}
        foreach entry $queue {
            lassign $entry inst group
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $found $source]} continue
                    dict set found $source $group
                    lappend next [list $source $group]
                }
            }
        }
        set queue $next
    }

    # Logic that fans out to more than one region, such as the inverted reset that every unit
    # takes, goes with the registers that feed it rather than with the first region that reached
    # it, and keeps that region where nothing at the top feeds it.
    set backward $found
    foreach inst [dict keys $found] {
        if {[mfib_is_register [$inst getMaster]]} continue
        set regions {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [dict exists $found [$load getInst]]} {
                    dict set regions [lindex [dict get $found [$load getInst]] 0] 1
                }
            }
        }
        if {[dict size $regions] > 1} { dict unset found $inst }
    }

    # Logic that feeds only partition pins, or many regions, goes with the registers that feed
    # it, unless a port feeds it too, as the valid-and-ready gates beside the key pins.
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$master isBlock] || [dict exists $found $inst]} continue
            set from {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[llength [$net getBTerms]]} { set from {} ; break }
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [dict exists $found [$driver getInst]]} {
                        lappend from [dict get $found [$driver getInst]]
                    }
                }
            }
            if {[llength [lsort -unique $from]] == 1} { dict set found $inst [lindex $from 0] }
        }
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![$master isBlock] && ![dict exists $found $inst]} {
            dict set found $inst [expr {[dict exists $backward $inst] ? [dict get $backward $inst] : {west west}}]
        }
    }
    return $found
}

# The region whose rows take a port's buffer: keys, ready and resets west, results east, ring north,
# a partition's scan pins in the pair channel that they face, and the rest of the south pins east.
# The clock ports get no buffer.
proc mfib_port_region {bterm} {
    set name [$bterm getName]
    if {$name in {core_clk ring_clk}} { return "" }
    if {[regexp {^key\d+_} $name]} { return west }
    if {[regexp {^res\d+_} $name]} { return east }
    if {[regexp {^ring_(in|out)_} $name]} { return north }
    if {$name in {ring_rst_n core_rst_n}} { return west }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "mfib_part" && [regexp {^scan_(in|out)} [[$iterm getMTerm] getName]]} {
                return [expr {[$inst getName] in {u_part0 u_part1} ? "pair01" : "pair23"}]
            }
        }
    }
    return east
}

# The fence group whose boxes hold a point in database units, or NULL. Fences are named by region
# and group: pair01_trunk, pair01_segment0 to 3, pair01_east_end and pair01_reset, the same for
# pair23, north, east, punt_north, punt_south and the middle gap's reset, reset_west, reset_east and
# west_stop.
proc mfib_fence_at {x y} {
    foreach fence [[ord::get_db_block] getGroups] {
        set region [$fence getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $fence }
        }
    }
    return NULL
}

# Buffers added after the fences, such as a region's clock tree, join the fence that they stand
# in, so that detailed placement keeps them in that region's rows. Returns how many joined.
proc mfib_join_fences {insts} {
    set joined 0
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set fence [mfib_fence_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$fence eq "NULL"} continue
        $fence addInst $inst
        incr joined
    }
    return $joined
}
