# Rows only where the top places cells: the middle gap keeps its rows at the clock H's stops, and the
# wire bands of the channels, the north strip and the east column have none. North and south of the
# memories the east column's rows may start further east, where the column needs fewer rows.

source $::env(RESULTS_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

set west_end [dbu $::outline(part_x)]
set band_start [dbu [expr {$::outline(margin) + $::outline(west)}]]
set east_end [dbu [expr {$::outline(part_x) + $::outline(part_width)}]]
set band_end [dbu [expr {$::outline(part_x) + $::outline(part_width) + $::outline(east_band)}]]
set trimmed_end [dbu [expr {$::outline(part_x) + $::outline(part_width) + $::outline(east_band) + $::outline(east_trim)}]]
set trim_south [dbu $::outline(trim_south)]
set trim_north [dbu $::outline(trim_north)]

# spans of y without rows between the columns, each with the x spans that keep their rows there
set cuts {}
lassign $::outline(middle) bottom top
set keep {}
foreach stop $::outline(stops) {
    set x [expr {$::outline(part_x) + $stop}]
    set half [expr {(abs($stop - $::outline(clock_x)) < 0.001 ? $::outline(centre_length) : $::outline(stop_length)) / 2}]
    set east [expr {$stop == 0 ? $::outline(west_stop) : $half}]
    lappend keep [list [dbu [expr {$x - $half}]] [dbu [expr {$x + $east}]]]
}
foreach stop $::outline(reset_stops) {
    set x [expr {$::outline(part_x) + $stop}]
    lappend keep [list [dbu [expr {$x - $::outline(stop_length) / 2}]] [dbu [expr {$x + $::outline(stop_length) / 2}]]]
}
lappend cuts [list [dbu $bottom] [dbu $top] $keep]
foreach pair {pair01 pair23} {
    lassign $::outline($pair) bottom top rows_bottom rows_top
    lappend cuts [list [dbu $bottom] [dbu $rows_bottom] {}] [list [dbu $rows_top] [dbu $top] {}]
}
lassign $::outline(north_strip) bottom top rows_bottom rows_top
lappend cuts [list [dbu $bottom] [dbu $rows_bottom] {}]

set removed 0
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cut ""
    foreach candidate $cuts {
        if {$y >= [lindex $candidate 0] && $y < [lindex $candidate 1]} { set cut $candidate }
    }
    set column_start [expr {$y >= $trim_south && $y < $trim_north ? $band_end : $trimmed_end}]
    if {$cut eq "" && $column_start == $east_end && $band_start >= $west_end} continue

    # what stays of the row: the column parts and the kept spans, on whole sites
    set site [$row getSite]
    set width [$site getWidth]
    set origin [$box xMin]
    if {$cut eq ""} {
        set spans [list [list $origin $east_end] [list $column_start [$box xMax]]]
    } else {
        set spans [list [list $origin $west_end] [list $column_start [$box xMax]]]
        foreach span [lindex $cut 2] { lappend spans $span }
    }
    # no row in the west column's wire band
    set outside {}
    foreach span $spans {
        lassign $span x0 x1
        if {$x0 < $band_start} { lappend outside [list $x0 [expr {min($x1, $band_start)}]] }
        if {$x1 > $west_end} { lappend outside [list [expr {max($x0, $west_end)}] $x1] }
    }
    set spans $outside
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
            lappend merged $span
        }
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    incr removed
    set piece 0
    foreach span $merged {
        lassign $span x0 x1
        set x0 [expr {max($x0, $origin)}]
        set x1 [expr {min($x1, [$box xMax])}]
        set first [expr {int(ceil(double($x0 - $origin) / $width))}]
        set sites [expr {int(floor(double($x1 - $origin) / $width)) - $first}]
        if {$sites <= 0} continue
        odb::dbRow_create $block ${name}_[incr piece] $site [expr {$origin + $first * $width}] $y $orient HORIZONTAL $sites $width
        incr added
    }
}
puts "rows: $removed rows cut into $added pieces"
