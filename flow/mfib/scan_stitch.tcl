# First global placement, then the top's four scan chains by location: the ring clock's registers in
# one chain and the core clock's in three

source [file join [file dirname [info script]] .. mfib_part scan_chain.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -density $::env(PLACE_DENSITY)

# scan flops by clock; the first stage of a synchronizer must not end a chain
set ring {}
set core {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    set entry [list $inst $x $y [string match *_sync.meta* [$inst getName]]]
    if {$clock eq "ring_clk"} { lappend ring $entry } else { lappend core $entry }
}

# Orders flops along a serpentine of horizontal bands, west to east in one band and back in the
# next, so that neighbours in a chain are neighbours on the die. Bands suit both the tall east column
# and the long thin channels, as long as a band never spans both columns.
proc serpentine {flops band} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [dict keys $bands]] {
        if {$forward} {
            lappend order {*}[lsort -integer -index 1 [dict get $bands $key]]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 [dict get $bands $key]]
        }
        set forward [expr {!$forward}]
    }
    return $order
}
set band [expr {5 * $dbu}]

# A chain that would end on a synchronizer's first stage ends on the flop before it instead.
proc safe_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0 && [lindex $order $index 3]} {incr index -1} {}
    if {$index == $last} { return $order }
    return [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
}

set chains [list [safe_end [serpentine $ring $band]]]
set east_x [expr {[[[$block findInst u_part0] getBBox] xMax]}]
set east_flops {}
set other_flops {}
foreach flop $core {
    if {[lindex $flop 1] >= $east_x} { lappend east_flops $flop } else { lappend other_flops $flop }
}
set core [concat [serpentine $other_flops $band] [serpentine $east_flops $band]]
set parts [expr {$::env(SCAN_CHAINS) - 1}]
set per_chain [expr {int(ceil(double([llength $core]) / $parts))}]
for {set chain 0} {$chain < $parts} {incr chain} {
    lappend chains [safe_end [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}

set first $::env(SCAN_FIRST_PORT)
set chain 0
foreach order $chains {
    set port [expr {$first + $chain}]

    stitch_chain $block $port $order
    set last [lindex [lindex $order end] 0]
    puts "scan: chain $port has [llength $order] flops on [[[[lindex [lindex $order 0] 0] findITerm CLK] getNet] getName], ending at [$last getName]"
    incr chain
}
