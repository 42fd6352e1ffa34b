# Abstract and timing view of a level (VIEW_CELL: mfib_part, or mfib for the hand-off), for one
# corner a session

read_db $::env(PART_DB)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_sdc $::env(VIEW_SDC)
source $::env(KIT_LAYER_RC)

# Routed layouts bring their own parasitics; earlier ones are estimated from placement.
if {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
    read_spef $::env(PART_SPEF)
} else {
    estimate_parasitics -placement
}
# From the clock tree on, the view carries the partition's insertion delay.
if {$::env(PART_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

set views $::env(VIEWS)
file mkdir $views
set corner $::env(VIEW_CORNER)
set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "mfib_part"}]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib

# The abstract is the same at every corner and is written with the slow view. ABSTRACT_ARGS should
# close M1 to M6 over all but a thin band at the edge, so that the top routes over the partitions on
# M7 alone and its row rails can run along their edges.
if {$corner eq "slow"} {
    # The partition's margins are closed to M2, M4 and M6 for its own global route only. Left in,
    # those obstructions reach the edge and keep the top's via stacks off the rails beside it.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set cleared 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ni {M2 M4 M6}} continue
        if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} continue
        odb::dbObstruction_destroy $obstruction
        incr cleared
    }
    puts "views: $cleared margin obstructions left out of the abstract"
    write_abstract_lef {*}$::env(ABSTRACT_ARGS) $views/$cell.lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    puts [format "views: %s is %.3f x %.3f um, from %s" $cell \
          [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [file tail $::env(PART_DB)]]
}
puts "views: $corner written to $views"
