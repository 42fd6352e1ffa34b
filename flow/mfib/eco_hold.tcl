# ECO on the routed top: slew, then hold in both modes at both corners, on the sign-off's own
# extraction of the routed layout (ECO_SPEF) where it is given, mended with buffers while every
# other cell stays where it is. Only the nets whose pins changed are routed again. Writes the
# database that the final report and the GDS are made from.

proc fail {message} {
    puts "FAIL eco_hold: $message"
    exit 1
}
foreach name {RESULTS_DIR SLOW_LIBS FAST_LIBS FUNC_SDC SHIFT_SDC HOLD_MARGIN SETUP_MARGIN FILL_CELLS DONT_USE REPORTS RCX_RULES KIT_LAYER_RC
              KIT_VT_CLASSES KIT_SLEW_BUFFERS KIT_SLEW_INVERTERS KIT_SCAN_ENABLE_BRANCH KIT_HOLD_BARRED_BUFFERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set results $::env(RESULTS_DIR)
file mkdir $::env(REPORTS)

# both modes at both corners, as the sign-off times them; the parasitics go in before the
# constraints, whose port budgets count from the mean clock arrival, and again for every scene
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] { read_liberty $lib }
read_db $results/6_final.odb
set spef [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne "" ? $::env(ECO_SPEF) : "$results/6_final.spef"}]
if {![file readable $spef]} { fail "cannot read the parasitics $spef" }
puts "eco_hold: parasitics from $spef"
read_spef $spef
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${corner}_$mode -mode $mode -liberty [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    }
}
read_spef $spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# the layout's don't-use list, which repair keeps to as in the flow
set_dont_use $::env(DONT_USE)

puts "eco_hold: before"
report_worst_slack -min
report_worst_slack -max
# the routed top's endpoints before any change, against which the global route's estimate is judged
report_checks -scenes slow_func -path_delay max -format end -group_path_count 100000 > $::env(REPORTS)/extracted_endpoints.rpt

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

# drivers of the pins over the limit in a report of report_check_types, each with those pins
proc slew_loads {report} {
    set loads {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set loads [get_full_name [get_cells -of_objects $driver]] $pin 1
        }
    }
    close $file
    return $loads
}
proc drive_of {master} {
    if {[regexp {^(BUF|INV)x(\d+)(p\d+)?f?_} $master -> - whole part]} { return $whole }
    return 0
}
# threshold of each cell, from the kit's set-up
set cell_vt {}
set classes [open $::env(KIT_VT_CLASSES)]
foreach line [split [read $classes] \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+logic$} $line -> name vt]} { dict set cell_vt $name $vt }
}
close $classes
if {![dict size $cell_vt]} { fail "no cell in $::env(KIT_VT_CLASSES)" }

# gives a buffer or inverter the set-up's slew cell of its kind and threshold; 0 where it is that
# strong already or is neither
proc make_stronger {inst} {
    global cell_vt
    set master [[$inst getMaster] getName]
    if {![dict exists $cell_vt $master]} { return 0 }
    if {[string match BUF* $master]} {
        set choices $::env(KIT_SLEW_BUFFERS)
    } elseif {[string match INV* $master]} {
        set choices $::env(KIT_SLEW_INVERTERS)
    } else {
        return 0
    }
    set stronger ""
    foreach name $choices {
        if {[dict exists $cell_vt $name] && [dict get $cell_vt $name] eq [dict get $cell_vt $master]} { set stronger $name }
    }
    if {$stronger eq ""} { return 0 }
    set new [[ord::get_db] findMaster $stronger]
    if {$new eq "NULL" || [drive_of $stronger] <= [drive_of $master]} { return 0 }
    $inst swapMaster $new
    $inst setPlacementStatus PLACED
    puts "eco_hold: [$inst getName] $master to $stronger"
    return 1
}

# Routed wires can leave a slew over the limit that the estimates did not see: 450 ps behind a
# BUFx4 at the pair01 channel's west end (top-final-2), 0.75 ns behind a BUFx24 on a 390 um net
# (top-final-5). The nets of the pins over the limit are repaired by repair_design while every
# other net is held, so that it buffers and sizes along those wires alone; run over the whole
# layout it buffered 3,372 nets, and the router could not finish them. A buffer put halfway by
# hand stood over a partition, and legalizing took it far from its wire (top-final-7). The
# sign-off read 0.339 ns on the scan enable's tree where this step saw none over the 0.32 ns
# limit (top-final-6), so the step works to 85% of the limit.

# the nets of the pins over the slew limit in a report of report_check_types, added to the dict
proc add_slew_nets {report repair} {
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL"} { dict set repair $net 1 }
    }
    close $file
    return $repair
}
report_check_types -max_slew -violators > $::env(REPORTS)/slew_before.rpt
set repair [add_slew_nets $::env(REPORTS)/slew_before.rpt {}]
# near misses too, at 85% of the limit
set_max_transition [expr {0.85 * 320}] [current_design]
report_check_types -max_slew -violators > $::env(REPORTS)/slew_before_margin.rpt
set repair [add_slew_nets $::env(REPORTS)/slew_before_margin.rpt $repair]
set masters {}
foreach inst [$block getInsts] { dict set masters $inst [[$inst getMaster] getName] }
set count_before [llength [$block getInsts]]
# The partitions' scan enable pins have a limit of their own (0.293 ns), at which the sign-off
# read 0.308 ns where this step read under 85% of the kit's limit (top-final-8). Each gets a
# scan enable branch buffer of its own beside the pin.
set dbu [$block getDbUnitsPerMicron]
foreach pin [get_pins -quiet u_part*/scan_en] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    insert_buffer -load_pins $pin -buffer_cell $::env(KIT_SCAN_ENABLE_BRANCH) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_scan_en -net_name eco_scan_en_net
}
set held {}
foreach net [$block getNets] {
    if {[dict exists $repair $net] || [$net isDoNotTouch] || [$net getSigType] ni {SIGNAL}} continue
    $net setDoNotTouch 1
    lappend held $net
}
repair_design -slew_margin 15 -cap_margin 10
foreach net $held { $net setDoNotTouch 0 }
set split [expr {[llength [$block getInsts]] - $count_before}]
puts "eco_hold: [dict size $repair] nets over 85% of the slew limit repaired alone, $split buffers added"

# Hold buffers go only where setup keeps SETUP_MARGIN. Repair puts a hold buffer at its driver, so
# that the first of a chain drives the whole wire to the loads: two BUFx2 at a partition's result
# pin drove the 19.6 fF wire to the output buffer of res3_data[23], 25 ps short of setup in flat
# timing, and the router's wires behind such buffers were the five pins over the slew limit of
# top-final-10 (0.43 ns). So hold repair takes BUFx4 and up. Moving the buffers to their loads
# instead left the partitions' result pins to drive those wires, 102 ps short of setup (top-eco
# trial on top-final-10).
set_dont_use [get_lib_cells $::env(KIT_HOLD_BARRED_BUFFERS)]
# HOLD_REPAIR_ARGS keeps the buffers to the ends that miss the margin, where the router's repair
# pads ends that meet it too: 27 of the 202 buffers of top-gate-8 went on output ports that held
# hold by 18 ps and more, three of them on res4_data[24] (48.5 ps before, 96.3 ps after), which
# then missed setup in flat timing by 10 ps.
set extra [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) {*}$extra

# new cells, and cells that either repair gave another size
set added {}
set resized 0
foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
        lappend added $inst
    } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
        lappend added $inst
        incr resized
    }
}
detailed_placement
dict for {inst status} $before {
    if {$status eq "PLACED" && ![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
}

# The wires of every signal net that one of the cells touches go, so that they are routed again;
# returns the count of those nets.
proc unwire_nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets $net 1 }
        }
    }
    dict for {net -} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $nets]
}

# the wires of every net that an added cell touches go, so that they are routed again
set touched_count [unwire_nets_of $added]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Slew again on the extracted wires. Around the new cells the router takes some neighbouring
# wires the long way round, which the global routes do not show: two nets at the pair23 channel's
# west end went from 55 and 74 um to 231 and 216 um, and read 0.39 and 0.33 ns in the sign-off
# (top-gate-3). The drivers of nets over 85% of the limit take the strongest cell of their kind,
# and their nets are routed again, for a few rounds while there are such drivers. The extraction
# takes the platform's via values, as the final report does.
source [file join [file dirname [info script]] .. mfib_part via_resistance.tcl]
set_via_resistance $::env(KIT_LAYER_RC)
set_max_transition [expr {0.85 * 320}] [current_design]
set rerouted 0
set routed_stronger 0
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORTS)/eco_routed.spef
    read_spef $::env(REPORTS)/eco_routed.spef
    set report $::env(REPORTS)/slew_routed_$round.rpt
    report_check_types -max_slew -violators > $report
    set stronger {}
    dict for {name pins} [slew_loads $report] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [make_stronger $inst]} { lappend stronger $inst }
    }
    puts "eco_hold: routed round $round, [llength $stronger] drivers made stronger"
    if {![llength $stronger]} break
    incr routed_stronger [llength $stronger]

    global_route -start_incremental
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $stronger} {
            lappend placed $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $placed { $inst setPlacementStatus PLACED }
    incr rerouted [unwire_nets_of $stronger]
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "eco_hold: after, on extracted wires"
report_worst_slack -min
report_worst_slack -max
set_max_transition 320 [current_design]
report_check_types -max_slew -violators > $::env(REPORTS)/slew_after.rpt

set violations [detailed_route_num_drvs]
puts [format "eco_hold: %d slew buffers and %d hold buffers added, %d cells resized, %d nets routed again, %d router violations" \
      $split [expr {[llength $added] - $split - $resized}] $resized $touched_count $violations]
puts [format "eco_hold: on the routed wires %d more drivers made stronger and %d nets routed again" $routed_stronger $rerouted]
if {$violations > 0} { fail "$violations router violations after the ECO (see $::env(REPORTS)/eco_drc.rpt)" }
write_db $results/6_1_fill.odb
