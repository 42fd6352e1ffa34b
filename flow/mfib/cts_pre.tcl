# The top's region trees, each delayed to the partitions' registers at SS, ahead of the flow's own
# call of the tree builder, which then builds only the ring clock's tree

source [file join [file dirname [info script]] cts_regions.tcl]
set block [ord::get_db_block]

# With -apply_ndr half the builder spaces each region's own net, its tree's root and part of the
# first level (53 nets), where root_only also spaced the second level and the leaves of small trees
# (130 nets). With the H's nets spaced as well (grt_pre.tcl), global route's error against the
# sign-off's extraction fell from 25 to 2 of the 500 worst endpoints beyond 25 ps and its mean from
# +13.1 to +5.0 ps (top-trunk-1 against top-trunk-4 and top-final-15); setup before the ECO on that
# extraction fell from +53.3 to +39.0 ps, while the registers' clock came about 30 ps later than
# estimated in both. Why the spacing of those 77 nets moves the error was not traced.
set options [list -buf_list $::env(CTS_BUFFERS) -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_enable -repair_clock_nets -apply_ndr half]
foreach {name flag} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { lappend options $flag $::env($name) }
}

# Region nets and their trees. A memory's driver drives its clock pin alone, where the builder
# would only put a leaf buffer between them wherever it found room.
set regions [build_clock_regions]
set tree_nets {}
foreach name $regions {
    if {![string match east_memory_* $name]} { lappend tree_nets core_clk_$name }
}

# The builder puts its buffers only where a cell of no group may stand. Top-floorplan-13 fences every
# row of the east column, so it found no room there and fell back to nearly one leaf buffer per
# register (top-cts-10). The fences admit other cells while it runs and close again before the
# trees join them.
set opened {}
foreach fence [$block getRegions] {
    if {[$fence getRegionType] eq "EXCLUSIVE"} {
        $fence setRegionType INCLUSIVE
        lappend opened $fence
    }
}
set anchors {}
dict for {name driver} [clock_region_drivers] { dict set anchors $name [$driver getLocation] }
clock_tree_synthesis -clk_nets $tree_nets {*}$options
foreach fence $opened { $fence setRegionType EXCLUSIVE }
puts "cts: [llength $opened] fences opened to the tree builder"

# Even so, the builder leaves its buffers in the nearest rows outside every fence, at the ends of the
# channel segments and west of the east column, up to 60 um from the sinks that they drive. Where a
# fence covers the whole band, each driver goes back to its place and every level of its tree
# moves to the middle of its loads, leaves first. The west column has no fence, and the north
# strip's free row lies beside its sinks, so there the builder's upper levels stay where it balanced
# them and only leaves that stand more than CTS_RECENTRE um from their sinks move. Moving every
# level spread those two regions by up to 40 ps (top-cts-12).
proc centre_on_loads {inst every} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {!$every && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} return
        set box [[$iterm getInst] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} return
    set box [$inst getBBox]
    set x [expr {$xs / $count}]
    set y [expr {$ys / $count}]
    set reach [expr {$::env(CTS_RECENTRE) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {abs($x - ([$box xMin] + [$box xMax]) / 2.0) + abs($y - ([$box yMin] + [$box yMax]) / 2.0) <= $reach} return
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
dict for {name driver} [clock_region_drivers] {
    set fenced [expr {$name ni {west north}}]
    if {$fenced} { $driver setLocation {*}[dict get $anchors $name] }
    lassign [clock_tree_below $driver] buffers
    foreach inst [lreverse $buffers] { centre_on_loads $inst $fenced }
}

# Each tree joins its region's fence before detailed placement, which would otherwise push the
# buffers out of the band. The west column has no fence, and a memory's driver takes the fence that
# it stands in, if any.
proc clock_region_fence {name} {
    set driver [[ord::get_db_block] findInst clock_region_$name]
    if {[$driver getGroup] ne "NULL"} { return [$driver getGroup] }
    regsub {_gates$} $name {} name
    if {$name eq "west"} { return NULL }
    if {[string match east_memory_* $name]} {
        set box [$driver getBBox]
        return [mfib_fence_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[ord::get_db_block] findGroup [expr {$name in {east_north east_south} ? "east" : $name}]]
}
proc join_region_fence {name insts} {
    set fence [clock_region_fence $name]
    if {$fence eq "NULL"} return
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
        $fence addInst $inst
    }
}
dict for {name driver} [clock_region_drivers] {
    lassign [clock_tree_below $driver] buffers
    join_region_fence $name [concat [list $driver] $buffers]
    puts [format "cts: %-16s %4d tree buffers" $name [llength $buffers]]
}

# Delay chains. A region's registers must see the clock when the partitions' registers do, at the
# H's arrival at the partition pins plus the partition's own insertion. Buffers go in ahead of each
# region's driver, so the tree keeps the driver it was built for, and the count follows from the
# measured delay of the first one. Each round legalizes first, because a chain spread along its row
# is slower than the same chain stacked at its driver (up to 25 ps on 19 buffers in top-cts-3).
set chain_cell $::env(CTS_DELAY_BUFFER)
proc chain_length {name} {
    set count 0
    set inst [[ord::get_db_block] findInst clock_region_$name]
    while 1 {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match clock_${name}_delay* [$inst getName]]} break
        incr count
    }
    return $count
}
# A chain buffer joins its region's fence only while the fence's cells then take at most
# FENCE_JOIN_LIMIT of its boxes, and otherwise legalizes in the free rows beside the fence. The west
# stop's fence had 3.9 um2 free on top-place-25 for a chain of 18 BUFx12 (4.2 um2). Note that
# insert_buffer puts the new buffer into its load's group by itself.
proc area_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc fence_room {fence} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set capacity 0.0
    foreach box [[$fence getRegion] getBoundaries] {
        set capacity [expr {$capacity + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
    set used 0.0
    foreach inst [$fence getInsts] { set used [expr {$used + [area_of $inst]}] }
    return [expr {$::env(FENCE_JOIN_LIMIT) * $capacity - $used}]
}

# Repair must leave the chains alone, so each buffer, its driver and the nets between them are held
# except while a buffer goes in or out.
proc hold_chain {name held} {
    set driver [[ord::get_db_block] findInst clock_region_$name]
    $driver setDoNotTouch $held
    [[$driver findITerm A] getNet] setDoNotTouch $held
}
proc add_chain_buffer {name cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [$block findInst clock_region_$name]
    set feed [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    hold_chain $name 0
    set added [insert_buffer -load_pins [get_pins clock_region_$name/A] -buffer_cell $cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_${name}_delay -net_name clock_${name}_delay_net]
    set inst [$block findInst [get_full_name $added]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    $inst setDoNotTouch 1
    $feed setDoNotTouch 1
    hold_chain $name 1
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    set fence [clock_region_fence $name]
    if {$fence ne "NULL" && [fence_room $fence] >= [area_of $inst]} { $fence addInst $inst }
}
proc drop_chain_buffer {name} {
    set block [ord::get_db_block]
    set driver [$block findInst clock_region_$name]
    set net [[$driver findITerm A] getNet]
    set inst [[$net getFirstOutput] getInst]
    set feed [[$inst findITerm A] getNet]
    hold_chain $name 0
    $inst setDoNotTouch 0
    $feed setDoNotTouch 0
    [$driver findITerm A] connect $feed
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    hold_chain $name 1
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set scene [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
set step {}
set last {}
for {set round 0} {$round < 5} {incr round} {
    # keep the layout that did not legalize
    if {[catch detailed_placement message]} {
        write_db $::env(RESULTS_DIR)/cts_unplaced.odb
        error $message
    }
    estimate_parasitics -placement
    set arrivals [clock_region_arrivals $scene 40]
    set target [expr {[lindex [dict get $arrivals partition_pins] 0] + $::env(PART_INSERTION_SS)}]
    set changed 0
    foreach name $regions {
        lassign [dict get $arrivals $name] mean low high slew
        if {[dict exists $last $name] && [chain_length $name] > [dict get $last $name count]} {
            set delay [expr {($mean - [dict get $last $name mean]) / ([chain_length $name] - [dict get $last $name count])}]
            if {$delay > 1.0} { dict set step $name $delay }
        }
        set delay [expr {[dict exists $step $name] ? [dict get $step $name] : 20.0}]
        set aim [expr {$target + ([dict exists $::env(CTS_REGION_OFFSET) $name] ? [dict get $::env(CTS_REGION_OFFSET) $name] : 0.0)}]
        set buffers [expr {$round == 0 ? min(1, int(floor(($aim - $mean) / $delay))) : int(round(($aim - $mean) / $delay))}]
        if {$round > 0 && abs($aim - $mean) < 0.6 * $delay} { set buffers 0 }
        set buffers [expr {max($buffers, -[chain_length $name])}]
        dict set last $name [dict create mean $mean count [chain_length $name]]
        puts [format "cts: round %d %-16s mean %6.1f ps (%6.1f to %6.1f) against %6.1f, chain %2d, step %4.1f ps, %+d" \
              $round $name $mean $low $high $aim [chain_length $name] $delay $buffers]
        for {set count 0} {$count < $buffers} {incr count} { add_chain_buffer $name $chain_cell }
        for {set count 0} {$count < -$buffers && [chain_length $name] > 0} {incr count} { drop_chain_buffer $name }
        if {$buffers != 0} { set changed 1 }
    }
    if {!$changed} break
}
if {$changed} { error "cts: delay chains still moving after $round rounds" }

# the ring clock in the flow's own call
set ::env(CTS_ARGS) [list -clk_nets [[[$block findBTerm ring_clk] getNet] getName] {*}$options]
puts "cts: region trees on [llength $regions] nets, the flow builds the ring clock's"
