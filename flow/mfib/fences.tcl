# Fences for the statistics' counters, one box for each group of eight at the south end of the east column

source $::env(RESULTS_DIR)/outline.tcl
source [file join [file dirname [info script]] groups.tcl]

# Without them the counters pack at the south end of the column and their top segments spill along
# the pair channels and the north strip, hundreds of um from the rest of the counter. Only the
# counters and their group registers are fenced, because a fence also keeps every other cell out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density $::env(FENCE_DENSITY)
set x0 [expr {$::outline(part_x) + $::outline(part_width) + 0.54}]
set x1 [expr {$::outline(die_width) - $::outline(margin)}]
set y [expr {$::outline(margin)}]

proc fanin_logic {seeds taken} {
    set found {}
    set queue $seeds
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                # the read address and other wide nets would pull in the whole mux
                if {[llength [$net getITerms]] > 40} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master isBlock] || [mfib_is_register $master]} continue
                    if {[dict exists $taken $source]} continue
                    dict set taken $source 1
                    lappend found $source
                    lappend next $source
                }
            }
        }
        set queue $next
    }
    return $found
}

set taken {}
for {set group 0} {$group < 4} {incr group} {
    set registers {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_stats\.g_counter\[(\d+)\]\.} $name -> counter] && $counter / 8 == $group} {
            lappend registers $inst
        } elseif {[regexp {^u_stats\.group_(count|carry)\[(\d+)\]} $name -> kind bit]} {
            set width [expr {$kind eq "count" ? 64 : 7}]
            if {$bit / $width == $group} { lappend registers $inst }
        }
    }
    foreach inst $registers { dict set taken $inst 1 }
    set members [concat $registers [fanin_logic $registers $taken]]
    foreach inst $members { dict set taken $inst 1 }

    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set height [expr {ceil($area / $density / ($x1 - $x0) / 0.27) * 0.27}]
    set region [odb::dbRegion_create $block counters_$group]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round(($y + $height) * $dbu)}]
    set fence [odb::dbGroup_create $region counters_$group]
    foreach inst $members { $fence addInst $inst }
    puts [format "fences: counters %d to %d, %d cells, %.0f um2, y %.2f to %.2f um" \
          [expr {8 * $group}] [expr {8 * $group + 7}] [llength $members] $area $y [expr {$y + $height}]]
    set y [expr {$y + $height}]
}
