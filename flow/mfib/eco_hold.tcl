# Hold ECO on the routed top: the scan inputs' hold in mode shift and the mission-mode hold, at FF
# on the extracted wires, mended with hold buffers while every other cell stays where it is. Only
# the nets whose pins changed are routed again. Writes the database that the final report and the
# GDS are made from.

proc fail {message} {
    puts "FAIL eco_hold: $message"
    exit 1
}
foreach name {RESULTS_DIR SLOW_LIBS FAST_LIBS FUNC_SDC SHIFT_SDC HOLD_MARGIN FILL_CELLS DONT_USE REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set results $::env(RESULTS_DIR)
file mkdir $::env(REPORTS)

# both modes at both corners, as the sign-off times them; the parasitics go in before the
# constraints, whose port budgets count from the mean clock arrival, and again for every scene
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] { read_liberty $lib }
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${corner}_$mode -mode $mode -liberty [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    }
}
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# the layout's don't-use list, which repair keeps to as in the flow
set_dont_use $::env(DONT_USE)

puts "eco_hold: before"
report_worst_slack -min
report_worst_slack -max

# the fill comes out, and every placed cell is held
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before $inst [$inst getPlacementStatus]
}
dict for {inst status} $before {
    if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} { lappend added $inst }
}
detailed_placement
dict for {inst status} $before {
    if {$status eq "PLACED" && ![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
}

# the wires of every net that an added cell touches go, so that they are routed again
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
    }
}
dict for {net -} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
estimate_parasitics -global_routing
puts "eco_hold: after, on global routes"
report_worst_slack -min
report_worst_slack -max

set violations [detailed_route_num_drvs]
puts [format "eco_hold: %d hold buffers, %d nets routed again, %d router violations" \
      [llength $added] [dict size $touched] $violations]
if {$violations > 0} { fail "$violations router violations after the ECO (see $::env(REPORTS)/eco_drc.rpt)" }
write_db $results/6_1_fill.odb
