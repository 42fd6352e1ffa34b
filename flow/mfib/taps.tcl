# Taps in rows too short for tapcell's own, such as those of the narrow columns beside the partitions

set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# taps by row height
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [$tap getName]} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
        }
    }
    if {$found} continue
    set inst [odb::dbInst_create $block $tap TAP_short_[incr added]]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
}
puts "taps: $added rows had none and got one at their start"
