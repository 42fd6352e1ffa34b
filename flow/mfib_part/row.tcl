# Macro row of mfib_part, shared by the outline and the macro placement

# One row west to east in walk order. At each level lane 0's node memory (pins east) and lane 1's
# (pins west) face each other across the level's channel. Odd levels are flipped top to bottom, so
# that a level's read data and the next level's address pins sit at the same end. Each lane's four
# entry banks stand in two columns of two that face each other across a channel of their own.
# All channels have the same width.
# Returns the row's width and a list of {kind lane index x orientation} in um from the row's start.
proc mfib_row {lanes levels node_width bank_width channel west east} {
    set slots {}
    set x $west
    for {set level 0} {$level < $levels} {incr level} {
        set flipped [expr {$level % 2}]
        lappend slots [list node 0 $level $x [expr {$flipped ? "R180" : "MY"}]]
        set x [expr {$x + $node_width + $channel}]
        if {$lanes > 1} {
            lappend slots [list node 1 $level $x [expr {$flipped ? "MX" : "R0"}]]
            set x [expr {$x + $node_width}]
        }
    }

    # the entry banks take the address from the last level's read end
    set flipped [expr {$levels % 2}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend slots [list banks $lane 0 $x [expr {$flipped ? "R180" : "MY"}]]
        set x [expr {$x + $bank_width + $channel}]
        lappend slots [list banks $lane 2 $x [expr {$flipped ? "MX" : "R0"}]]
        set x [expr {$x + $bank_width}]
    }
    return [list [expr {$x + $east}] $slots]
}
