# Groups of scan enable loads by location, for the buffer trees of both levels

# Splits {iterm x y} items into groups of at most size, cutting the longer side of their box so
# that both parts fill their groups alike.
proc halve {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set groups [expr {($count + $size - 1) / $size}]
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set middle [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [halve [lrange $sorted 0 $middle-1] $size] [halve [lrange $sorted $middle end] $size]]
}

# Moves the load pin of each {iterm x y} item onto a net
proc connect_items {items net} {
    foreach item $items {
        set load [lindex $item 0]
        $load disconnect
        $load connect $net
    }
}

# The cells below a net whose master matches pattern, through their outputs, and the load pins that
# they reach, as {cells loads}
proc buffer_tree_below {net pattern} {
    set buffers {}
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp $pattern [[$inst getMaster] getName]]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend pending [$output getNet] }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $buffers $loads]
}
