# Which top region each standard cell of mfib serves

# Registers go by their unit. Logic goes with the first registers or memory that it feeds, east
# before north, and what feeds neither (port and partition glue) stays west.
proc mfib_region_of_unit {name} {
    if {[regexp {^(u_stats|u_punt)\.} $name]} { return east }
    if {[regexp {^(u_ring_master|u_bridge|u_write_sched)\.} $name]} { return north }
    return west
}

proc mfib_is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# Returns a dict from instance to region, for every standard cell.
proc mfib_regions {block} {
    set region {}
    set seeds {east {} north {} west {}}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[$master getName] ne "mfib_part"} { dict lappend seeds east $inst }
            continue
        }
        if {[$master getType] ne "CORE"} continue
        if {[mfib_is_register $master]} {
            set unit [mfib_region_of_unit [$inst getName]]
            dict set region $inst $unit
            dict lappend seeds $unit $inst
        }
    }

    # backwards through logic from each region's registers and memories
    foreach unit {east north} {
        set queue [dict get $seeds $unit]
        while {[llength $queue]} {
            set next {}
            foreach inst $queue {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    foreach driver [$net getITerms] {
                        if {![$driver isOutputSignal]} continue
                        set source [$driver getInst]
                        set master [$source getMaster]
                        if {[$master isBlock] || [mfib_is_register $master] || [dict exists $region $source]} continue
                        dict set region $source $unit
                        lappend next $source
                    }
                }
            }
            set queue $next
        }
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![dict exists $region $inst]} { dict set region $inst west }
    }
    return $region
}
