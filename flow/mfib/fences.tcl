# Fences by region. In each pair channel the trunk register stands at the west end, the counters'
# own registers at the east end and each counter segment in its own stretch between them, segment 0
# to the east. The ring master, bridge and write scheduler keep to the north strip, the reset
# stages to their stops, and the statistics and punt queue to the east column.

source $::env(RESULTS_DIR)/outline.tcl
source [file join [file dirname [info script]] groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

set members {}
dict for {inst group} [mfib_groups $block] { dict lappend members [join $group ,] $inst }

proc fence {name boxes cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set kept {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < 1.0 || $y1 - $y0 < 0.27} continue
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        lappend kept $box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    set line [format "fences: %-16s %5d cells in" $name [llength $cells]]
    foreach box $kept { append line [format " (%.1f %.1f)-(%.1f %.1f)" {*}$box] }
    puts $line
}

# The H's branch buffer and the partitions' clock, reset and scan enable pins sit at the clock x,
# so no fence covers that stretch of a channel.
set hole_x [expr {$::outline(part_x) + $::outline(clock_x)}]
set hole [expr {$::env(FENCE_CLOCK_HOLE) / 2}]
foreach pair {pair01 pair23} {
    lassign $::outline($pair) bottom top rows_bottom rows_top
    foreach kind {trunk segment3 segment2 segment1 segment0 east_end} {
        if {![info exists ::outline($pair,$kind)] || ![dict exists $members $pair,$kind]} continue
        lassign $::outline($pair,$kind) x0 x1
        set boxes [list [list $x0 $rows_bottom $x1 $rows_top]]
        if {$x0 < $hole_x + $hole && $x1 > $hole_x - $hole} {
            set boxes [list [list $x0 $rows_bottom [expr {$hole_x - $hole}] $rows_top] \
                            [list [expr {$hole_x + $hole}] $rows_bottom $x1 $rows_top]]
        }
        fence ${pair}_$kind $boxes [dict get $members $pair,$kind]
    }
}

# The north strip's rows over the partitions, but for its free rows at the top
lassign $::outline(north_strip) bottom top rows_bottom rows_top
set west $::outline(part_x)
set east [expr {$::outline(part_x) + $::outline(part_width)}]
fence north [list [list $west $rows_bottom $east [expr {$rows_top - $::outline(north_free)}]]] [dict get $members north,north]

# The reset synchronizers in the middle gap's stop at the clock x, the die's centre, on either side
# of the H's split. The core reset's first stage stands in the reset stops either side of it, and
# in each pair channel's clock stretch west of the branch buffer, beside the partitions' reset pins.
# The west column's stages stand at the east end of the middle gap's west stop, whence both trunk
# stages are about 100 um away.
lassign $::outline(middle) bottom top
set half [expr {$::outline(centre_length) / 2}]
fence reset [list [list [expr {$hole_x - $half}] $bottom [expr {$hole_x - 2.0}] $top] \
                  [list [expr {$hole_x + 2.0}] $bottom [expr {$hole_x + $half}] $top]] [dict get $members middle,reset]
foreach kind {reset_west reset_east} stop $::outline(reset_stops) {
    if {![dict exists $members middle,$kind]} continue
    set x [expr {$::outline(part_x) + $stop}]
    set reach [expr {$::outline(stop_length) / 2}]
    fence $kind [list [list [expr {$x - $reach}] $bottom [expr {$x + $reach}] $top]] [dict get $members middle,$kind]
}
if {[dict exists $members middle,west_stop]} {
    set x [expr {$::outline(part_x) + $::outline(west_stop)}]
    fence west_stop [list [list [expr {$x - $::outline(stop_length)}] $bottom $x $top]] [dict get $members middle,west_stop]
}
foreach pair {pair01 pair23} {
    if {![dict exists $members $pair,reset]} continue
    lassign $::outline($pair) - - rows_bottom rows_top
    fence ${pair}_reset [list [list [expr {$hole_x - $hole}] $rows_bottom [expr {$hole_x - 1.5}] $rows_top]] [dict get $members $pair,reset]
}

set core_top [expr {$::outline(die_height) - $::outline(margin)}]
set core_east [expr {$::outline(die_width) - $::outline(margin)}]

# The east column, but for a strip along the die's edge, where the results' port buffers and
# repair's buffers of the column's wires stand. North and south of the memories its rows may start
# further east. Beside the memories it covers only the rows at their pins, because global placement
# put cells over the memories wherever the fence covered them, and legalizing then moved them up to
# 157 um.
set column [expr {$east + $::outline(east_band)}]
set trimmed [expr {$column + $::outline(east_trim)}]
set strip [expr {$core_east - $::env(FENCE_PORT_STRIP)}]

# The punt queue's halves take the column's rows next to either end of the memory stack.
set south_top $::outline(trim_south)
set north_bottom $::outline(trim_north)
foreach kind {punt_north punt_south} {
    if {![info exists ::outline(east,$kind)] || ![dict exists $members east,$kind]} continue
    lassign $::outline(east,$kind) y0 y1
    fence $kind [list [list $trimmed $y0 $strip $y1]] [dict get $members east,$kind]
    if {$kind eq "punt_north"} { set north_bottom $y1 } else { set south_top $y0 }
}
fence east [list [list $trimmed $::outline(margin) $strip $south_top] \
                 [list $column $::outline(trim_south) $::outline(memory_west) $::outline(trim_north)] \
                 [list $trimmed $north_bottom $strip $core_top]] [dict get $members east,east]
