# Placing and wiring the hand-built clock buffers of the H and of the top's region trees

# Puts a buffer with its middle over x in the row at y, or the nearest free sites of that row, and
# holds it there. With loose set, the buffer is left at x for detailed placement to legalize, which
# suits a buffer among a fenced band's own cells.
proc place_clock_buffer {name master x y {loose 0}} {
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
    if {$loose && [llength $spans]} {
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        return $inst
    }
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
    error "clock buffers: no room for $name near $x $y"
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

# Connects an input pin to a net that repair must leave alone.
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}
