# First global placement, the lane clock gates beside the clock pin, and the scan chains by location

source [file join [file dirname [info script]] scan_chain.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -density $::env(PLACE_DENSITY)

# Root clock gates are the ICGs on the clock port's own net. They go in the bottom rows next to
# the clock pin, are legalized with the rest and then fixed, so that the tree starts there.
set clock_net [[$block findBTerm core_clk] getNet]
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_x [expr {[[$clock_pin getBBox] xCenter]}]
set core [$block getCoreArea]
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set offset [expr {-int(1.5 * $dbu) * ([llength $gates] - 1)}]
foreach gate $gates {
    $gate setLocation [expr {$clock_x + $offset}] [expr {[$core yMin] + int(0.27 * $dbu)}]
    set offset [expr {$offset + int(3 * $dbu)}]
}
detailed_placement
foreach gate $gates { $gate setPlacementStatus LOCKED }
puts "scan: [llength $gates] root clock gates fixed beside the clock pin"

# scan flops and where they are
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}

# Each chain takes a stripe of the partition, west to east, with as many flops as the others.
# In its stripe it snakes up and down an even number of columns, so that it starts and ends
# at the south edge, where its pins are.
set chains $::env(SCAN_CHAINS)
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set columns 8
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set per_column [expr {int(ceil(double([llength $stripe]) / $columns))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $stripe [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        if {$column % 2} {
            lappend order {*}[lsort -integer -decreasing -index 2 $part]
        } else {
            lappend order {*}[lsort -integer -index 2 $part]
        }
    }

    stitch_chain $block $chain $order
    set longest [expr {max($longest, [llength $order])}]
}
puts "scan: [llength $flops] flops in $chains chains of at most $longest"
