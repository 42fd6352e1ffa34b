#!/usr/bin/env tclsh
# Library lists, cell lists and layer RC for the flow, read from the installed ASAP7 platform
# usage: tclsh scripts/setup/kit_setup.tcl PLATFORM_DIR OUT_DIR

proc fail {message} {
    global staging
    if {[info exists staging]} { file delete -force $staging }
    puts stderr "kit_setup: $message"
    exit 1
}

source [file join [file dirname [info script]] kit_read.tcl]

if {[llength $argv] != 2} { fail "usage: kit_setup.tcl PLATFORM_DIR OUT_DIR" }
lassign $argv platform out
set platform [file normalize $platform]
set out [file normalize $out]
set script scripts/setup/[file tail [info script]]

# Thresholds we build with. The first is the platform's primary one, which gives the fill, tap
# and tie cells, so the order matters.
set wanted_vts {LVT RVT SLVT}

# Buffers are compared at the typical corner, at 40 ps of input slew into 40 fF.
set characterized TT
set reference_slew 40.0
set reference_load 40.0
set balance_limit 0.10

# role -> threshold, least and most drive (0 for no limit)
set roles {
    clock_tree_buffers {SLVT 12 0}
    clock_h_buffer {LVT 16 16}
    clock_region_buffer {SLVT 4 4}
    port_buffer {RVT 3 3}
    scan_enable_leaf {RVT 8 8}
    scan_enable_branch {RVT 12 12}
}
set clock_gate_role {SLVT 2}

# The top's delay chains must track the clock H and the partition's tree from SS to FF, whose
# delays fall to about 0.69 of their SS value. A BUFx2 chain (0.55) left the trunks 37 ps early at
# FF, so the chain takes the smallest SLVT buffer that keeps at least this share.
set delay_chain_rule {SLVT 0.62}

# The top's slew ECO sizes a buffer or inverter up to this drive, in its own threshold.
set slew_drives {buffer 12 inverter 13}

# Hold repair in the top's ECO takes buffers of this drive and up, because a smaller one at a
# partition's result pin cannot drive the wire on to the port buffer.
set hold_least_drive 4

# ---------------------------------------------------------------- libraries

proc real_path {path} {
    while {[file type $path] eq "link"} {
        set path [file join [file dirname $path] [file readlink $path]]
    }
    return [file normalize $path]
}

set liberty_files [lsort [glob -nocomplain -directory $platform/lib/NLDM -types {f l} *.lib *.lib.gz]]
if {![llength $liberty_files]} { fail "no Liberty under $platform/lib/NLDM" }

# A file and a link to it count once, under the file's own name.
set libraries {}
set seen {}
foreach path $liberty_files {
    if {[catch {real_path $path} real] || ![file isfile $real]} { fail "$path leads to no file" }
    if {[dict exists $seen $real]} continue
    dict set seen $real 1
    set header [liberty_header $real]
    if {$header eq ""} continue
    if {![regexp {^(\w+?)_([A-Z0-9]+)_([A-Z]+)_(SS|TT|FF)_nldm_\w+$} [dict get $header name] -> kit family vt corner]} continue
    set key $family,$vt,$corner
    if {[dict exists $libraries $key]} {
        fail "two libraries for $family $vt $corner: [dict get $libraries $key path] and $real"
    }
    dict set libraries $key [dict merge $header [dict create path $real family $family vt $vt corner $corner]]
}

# Each corner has one supply and temperature across its libraries.
set corners {}
dict for {key library} $libraries {
    set pvt [list [dict get $library voltage] [dict get $library temperature]]
    set corner [dict get $library corner]
    if {[dict exists $corners $corner] && [dict get $corners $corner] ne $pvt} {
        fail "[dict get $library path] is at $pvt, other $corner libraries at [dict get $corners $corner]"
    }
    dict set corners $corner $pvt
}
foreach corner {SS TT FF} {
    if {![dict exists $corners $corner]} { fail "no $corner library under $platform/lib/NLDM" }
}

# ---------------------------------------------------------------- LEFs

set tech_lef ""
set cell_lefs {}
set cell_widths {}
foreach path [lsort [glob -nocomplain -directory $platform/lef *.lef]] {
    set lef [read_lef $path]
    if {[dict size [dict get $lef macros]]} {
        dict set cell_lefs $path [dict get $lef macros]
        dict set cell_widths $path [dict get $lef widths]
    } elseif {[llength [dict get $lef layers]]} {
        if {$tech_lef ne ""} { fail "two technology LEFs: $tech_lef and $path" }
        set tech_lef $path
        set routing_layers [dict get $lef layers]
    }
}
if {$tech_lef eq ""} { fail "no technology LEF under $platform/lef" }

# The typical libraries of a threshold give its cells. Its LEF is the one that holds all of
# them, and a family whose cells are not all in that LEF (the multi-bit flops) is left out.
set vt_cells {}
set cell_family {}
set vt_lef {}
set vt_families {}
set all_vts [lsort -unique [lmap key [dict keys $libraries] { lindex [split $key ,] 1 }]]
foreach vt $all_vts {
    set families [lsort -unique [lmap key [dict keys $libraries] {
        lassign [split $key ,] family v
        if {$v ne $vt} continue
        set family
    }]]
    set family_cells {}
    foreach family $families {
        if {![dict exists $libraries $family,$vt,$characterized]} continue
        dict set family_cells $family [read_liberty [dict get $libraries $family,$vt,$characterized path]]
    }
    set best ""
    set best_count 0
    dict for {path macros} $cell_lefs {
        set count 0
        dict for {family members} $family_cells {
            set inside 1
            foreach name [dict keys $members] {
                if {![dict exists $macros $name]} { set inside 0; break }
            }
            if {$inside} { incr count }
        }
        if {$count > $best_count} {
            set best $path
            set best_count $count
        }
    }
    if {$best eq ""} continue
    dict set vt_lef $vt $best
    dict for {family members} $family_cells {
        set macros [dict get $cell_lefs $best]
        if {[llength [lmap name [dict keys $members] { if {[dict exists $macros $name]} continue; set name }]]} continue
        dict lappend vt_families $vt $family
        dict for {name body} $members {
            dict set vt_cells $vt $name $body
            dict set cell_family $name $family
        }
    }
}

foreach vt $wanted_vts {
    if {![dict exists $vt_lef $vt]} { fail "no cell LEF holds the $vt cells" }
    foreach family [dict get $vt_families $vt] {
        foreach corner {SS TT FF} {
            if {![dict exists $libraries $family,$vt,$corner]} { fail "no $family $vt library at $corner" }
        }
    }
}

# ---------------------------------------------------------------- cell classes

# name -> vt, drive, kind (buffer, inverter, clock_gate, scan_flop, flop, other), edge, area, outputs,
# delay, balance
set cells {}
foreach vt $wanted_vts {
    dict for {name body} [dict get $vt_cells $vt] {
        set pins [cell_pins $body]
        set inputs {}
        set outputs {}
        dict for {pin info} $pins {
            lassign $info direction function
            if {$direction eq "input"} { lappend inputs $pin }
            if {$direction eq "output"} { lappend outputs [list $pin $function] }
        }
        set kind other
        set edge ""
        set delay ""
        set balance ""
        if {[regexp {clock_gating_integrated_cell\s*:} $body]} {
            set kind clock_gate
        } elseif {[regexp {\mff\s*\([^)]*\)\s*\{([^{}]*)\}} $body -> state]} {
            regexp {clocked_on\s*:\s*"([^"]*)"} $state -> clocked_on
            regexp {next_state\s*:\s*"([^"]*)"} $state -> next_state
            set edge [expr {[string match !* $clocked_on] ? "falling" : "rising"}]
            set data [lmap pin $inputs { if {![regexp "\\m$pin\\M" $next_state]} continue; set pin }]
            if {[llength $data] > 1} {
                set kind scan_flop
            } elseif {![regexp {\m(clear|preset)\s*:} $state]} {
                set kind flop
            }
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 &&
                  [lindex $outputs 0 1] in [list [lindex $inputs 0] "!$inputs" "(!$inputs)"]} {
            set kind [expr {[lindex $outputs 0 1] eq [lindex $inputs 0] ? "buffer" : "inverter"}]
            set rise [table_value $body cell_rise $reference_slew $reference_load]
            set fall [table_value $body cell_fall $reference_slew $reference_load]
            if {$rise eq "" || $fall eq ""} { fail "$name has no delay table" }
            set delay [expr {($rise + $fall) / 2}]
            set balance [expr {abs($rise / $fall - 1)}]
        }
        set area ""
        regexp {\n\s*area\s*:\s*([\d.]+)} $body -> area
        dict set cells $name [dict create vt $vt drive [cell_drive $name] kind $kind edge $edge area $area \
            outputs [lsort [lmap output $outputs { lindex $output 0 }]] delay $delay balance $balance]
    }
}

# Mean of rise and fall delay of a buffer at another corner, at the reference slew and load
set corner_cells {}
proc corner_delay {name corner} {
    global cells cell_family libraries corner_cells reference_slew reference_load
    set path [dict get $libraries [dict get $cell_family $name],[dict get $cells $name vt],$corner path]
    if {![dict exists $corner_cells $path]} { dict set corner_cells $path [read_liberty $path] }
    if {![dict exists $corner_cells $path $name]} { fail "$name is missing from $path" }
    set body [dict get $corner_cells $path $name]
    set rise [table_value $body cell_rise $reference_slew $reference_load]
    set fall [table_value $body cell_fall $reference_slew $reference_load]
    if {$rise eq "" || $fall eq ""} { fail "$name has no delay table in $path" }
    return [expr {($rise + $fall) / 2}]
}

proc cell_area {name} {
    global cells
    set area [dict get $cells $name area]
    if {$area eq "" || $area <= 0} { fail "$name has no area" }
    return $area
}

# ---------------------------------------------------------------- don't use

# A plain flop that the layout can swap has a scan flop of the same threshold, edge, drive and
# output pin.
proc scan_twin {name} {
    global cells
    set flop [dict get $cells $name]
    dict for {other cell} $cells {
        if {[dict get $cell kind] ne "scan_flop"} continue
        set same 1
        foreach key {vt edge drive outputs} {
            if {[dict get $cell $key] ne [dict get $flop $key]} { set same 0 }
        }
        if {$same} { return $other }
    }
    return ""
}

set dont_use_synthesis {}
set dont_use_layout {}
foreach name [lsort -dictionary [dict keys $cells]] {
    set cell [dict get $cells $name]
    set drive [dict get $cell drive]
    if {$drive >= 0 && $drive < 2 && $drive != int($drive)} {
        dict set dont_use_synthesis $name "fractional drive, which the platform bars to ease congestion"
        dict set dont_use_layout $name "fractional drive, which the platform bars to ease congestion"
    } elseif {[dict get $cell kind] eq "clock_gate"} {
        dict set dont_use_synthesis $name "clock gate: the RTL instantiates its own"
        dict set dont_use_layout $name "clock gate: the lane gates are swapped by script before the tree"
    } elseif {[dict get $cell kind] eq "scan_flop"} {
        dict set dont_use_synthesis $name "scan flop: the layout swaps them in after the floorplan"
    } elseif {[dict get $cell kind] eq "flop" && [dict get $cell edge] eq "rising" && [scan_twin $name] eq ""} {
        dict set dont_use_synthesis $name "rising-edge flop with no scan twin"
        dict set dont_use_layout $name "rising-edge flop with no scan twin"
    }
}
if {![dict size $dont_use_synthesis] || ![dict size $dont_use_layout]} { fail "a don't-use list came out empty" }

# ---------------------------------------------------------------- cell roles

# Balanced buffers, or any inverters, of a threshold and a range of drives that the layout may use,
# the fastest of each drive
proc pick_buffers {vt least most {kind buffer}} {
    global cells dont_use_layout balance_limit
    set fastest {}
    dict for {name cell} $cells {
        if {[dict get $cell kind] ne $kind || [dict get $cell vt] ne $vt} continue
        if {[dict exists $dont_use_layout $name]} continue
        if {$kind eq "buffer" && [dict get $cell balance] > $balance_limit} continue
        set drive [dict get $cell drive]
        if {$drive < $least || ($most > 0 && $drive > $most)} continue
        if {![dict exists $fastest $drive] || [dict get $cell delay] < [dict get $cells [dict get $fastest $drive] delay]} {
            dict set fastest $drive $name
        }
    }
    return [lmap drive [lsort -real [dict keys $fastest]] { dict get $fastest $drive }]
}

set picks {}
dict for {role rule} $roles {
    set names [pick_buffers {*}$rule]
    if {![llength $names]} { fail "no buffer for $role ([join $rule { }])" }
    dict set picks $role $names
}
lassign $clock_gate_role gate_vt gate_drive
set gates [lmap name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    if {[dict get $cell kind] ne "clock_gate" || [dict get $cell vt] ne $gate_vt || [dict get $cell drive] != $gate_drive} continue
    set name
}]
if {[llength $gates] != 1} { fail "[llength $gates] clock gates of drive $gate_drive in $gate_vt" }
dict set picks clock_gate $gates

# delay chains: delay at FF over delay at SS, at the reference slew and load
lassign $delay_chain_rule chain_vt chain_ratio
set chain_cell ""
set chain_area 0
foreach name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    if {[dict get $cell kind] ne "buffer" || [dict get $cell vt] ne $chain_vt || [dict exists $dont_use_layout $name]} continue
    set ratio [expr {[corner_delay $name FF] / [corner_delay $name SS]}]
    dict set cells $name ratio $ratio
    if {$ratio < $chain_ratio} continue
    set area [cell_area $name]
    if {$chain_cell eq "" || $area < $chain_area} {
        set chain_cell $name
        set chain_area $area
    }
}
if {$chain_cell eq ""} { fail "no $chain_vt buffer keeps $chain_ratio of its SS delay at FF" }
dict set picks clock_delay_buffer $chain_cell

# slew ECO: one buffer and one inverter of each threshold
foreach {kind drive} $slew_drives {
    set names {}
    foreach vt $wanted_vts {
        set name [pick_buffers $vt $drive $drive $kind]
        if {[llength $name] != 1} { fail "no $vt $kind of drive $drive" }
        lappend names $name
    }
    dict set picks slew_${kind}s $names
}

# hold ECO: the buffers under its least drive are barred
set barred [lmap name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    if {[dict get $cell kind] ne "buffer" || [dict get $cell drive] >= $hold_least_drive || [dict exists $dont_use_layout $name]} continue
    set name
}]
if {![llength $barred]} { fail "no buffer under drive $hold_least_drive" }
dict set picks hold_barred_buffers $barred

# scan twins of the rising-edge flops that the layout swaps
set twins {}
foreach name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    if {[dict get $cell kind] ne "flop" || [dict get $cell edge] ne "rising"} continue
    set twin [scan_twin $name]
    if {$twin ne ""} { dict set twins $name $twin }
}
if {![dict size $twins]} { fail "no flop has a scan twin" }

# fill for the top's ECO: the spacer cells of each threshold, the first by name of each width,
# narrowest first
set fill {}
foreach vt $wanted_vts {
    set path [dict get $vt_lef $vt]
    set by_width {}
    foreach name [lsort [dict keys [dict get $cell_lefs $path]]] {
        if {[dict get $cell_lefs $path $name] ne "CORE SPACER"} continue
        if {![dict exists $cell_widths $path $name]} { fail "$name has no size in $path" }
        set width [dict get $cell_widths $path $name]
        if {![dict exists $by_width $width]} { dict set by_width $width $name }
    }
    if {![dict size $by_width]} { fail "no spacer cell in $path" }
    foreach width [lsort -real [dict keys $by_width]] { lappend fill [dict get $by_width $width] }
}
dict set picks fill_cells $fill

# ---------------------------------------------------------------- layer RC

set rules_path $platform/rcx_patterns.rules
set rules [read_rules $rules_path]
set tables [dict get $rules tables]
set layer_count [dict get $rules layer_count]

# The rules tables are per unit length and per side of a wire: coupling to the neighbour and
# fringe to the planes. We take a minimum-width wire between full planes of the layers below and
# above, with a free track to either side, and count the coupling as capacitance to ground.
proc layer_values {level width pitch} {
    global tables layer_count
    set resistance ""
    set table "Metal $level RESOVER 0"
    if {[dict exists $tables $table]} {
        set rows [dict get $tables $table [lindex [lsort -real [dict keys [dict get $tables $table]]] 0]]
        set resistance [lindex $rows 0 3]
    }
    set contexts {}
    if {$level > 1 && $level < $layer_count} { lappend contexts "OVER [expr {$level - 1}] UNDER [expr {$level + 1}]" }
    if {$level < $layer_count} { lappend contexts "UNDER [expr {$level + 1}]" }
    if {$level > 1} { lappend contexts "OVER [expr {$level - 1}]" }
    foreach context $contexts {
        set table "Metal $level $context"
        if {![dict exists $tables $table]} continue
        set widths [lsort -real [dict keys [dict get $tables $table]]]
        set rows [dict get $tables $table [lindex $widths 0]]
        set spacing [expr {2 * $pitch - $width}]
        set values [rules_at $rows $spacing]
        if {$values eq ""} continue
        lassign $values coupling fringe
        return [list $resistance [expr {2000.0 * ($coupling + $fringe)}]]
    }
    return [list $resistance ""]
}

set layer_rc {}
set level 0
foreach layer $routing_layers {
    incr level
    if {$level > $layer_count} break
    lassign [layer_values $level [dict get $layer width] [dict get $layer pitch]] resistance capacitance
    if {$resistance eq ""} { fail "$rules_path has no resistance for [dict get $layer name]" }
    if {$resistance == 0} continue
    if {$capacitance eq ""} { fail "$rules_path has no capacitance for [dict get $layer name]" }
    dict set layer_rc [dict get $layer name] [list $resistance $capacitance]
}
if {[dict size $layer_rc] < 2} { fail "$rules_path gave values for [dict size $layer_rc] layers" }

# Neither the rules nor the technology LEF give the cuts a resistance, so the platform's are taken.
set via_path $platform/setRC.tcl
set vias {}
foreach line [split [read_text $via_path] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        dict set vias $via $resistance
    }
}
if {![dict size $vias]} { fail "$via_path gives no via resistance" }

# Estimates without routes price signal wires as the mean of M2 and M3, where most short nets
# run, and clock wires as M5, where the tree is routed.
set signal_layers {M2 M3}
set clock_layer M5
foreach name [concat $signal_layers $clock_layer] {
    if {![dict exists $layer_rc $name]} { fail "no values for $name" }
}
set signal_r [expr {[tcl::mathop::+ {*}[lmap name $signal_layers { lindex [dict get $layer_rc $name] 0 }]] / [llength $signal_layers]}]
set signal_c [expr {[tcl::mathop::+ {*}[lmap name $signal_layers { lindex [dict get $layer_rc $name] 1 }]] / [llength $signal_layers]}]

# ---------------------------------------------------------------- write

set files {}
proc write_list {file source rows} {
    global files script
    dict set files $file [join [linsert $rows 0 "# generated by $script from $source"] \n]\n
}

set lib_source "$platform/lib/NLDM"
set lef_source "$platform/lef"
set cell_source "$lib_source (the $characterized libraries) and $lef_source"

set rows {}
foreach corner {SS TT FF} {
    lassign [dict get $corners $corner] voltage temperature
    foreach vt $wanted_vts {
        foreach family [lsort [dict get $vt_families $vt]] {
            set library [dict get $libraries $family,$vt,$corner]
            lappend rows [format "%s %-5s %-7s %s %sV %sC %s" $corner $vt $family [dict get $library name] $voltage $temperature [dict get $library path]]
        }
    }
}
write_list libraries.txt $lib_source $rows

set rows [list "tech $tech_lef"]
foreach vt $wanted_vts { lappend rows "$vt [dict get $vt_lef $vt]" }
write_list lefs.txt $lef_source $rows

write_list dont_use_synthesis.txt $cell_source [lmap {name reason} $dont_use_synthesis { format "%-26s %s" $name $reason }]
write_list dont_use_layout.txt $cell_source [lmap {name reason} $dont_use_layout { format "%-26s %s" $name $reason }]

# every cell of each threshold's LEF, those without a timing view (taps, fill, decaps) as physical
set rows {}
dict for {vt path} $vt_lef {
    foreach name [dict keys [dict get $cell_lefs $path]] {
        set kind [expr {[dict exists $vt_cells $vt $name] ? "logic" : "physical"}]
        lappend rows [format "%-30s %-5s %s" $name $vt $kind]
    }
}
write_list vt_classes.txt "$lef_source, each LEF's threshold from the libraries of its cells" [lsort $rows]

proc role_rows {names} {
    global cells
    lmap name $names {
        if {![dict exists $cells $name]} { set name; continue }
        set cell [dict get $cells $name]
        if {[dict get $cell kind] in {buffer inverter}} {
            set row [format "%-24s drive %-3s %5.1f ps, rise and fall %4.1f%% apart" $name [dict get $cell drive] \
                [dict get $cell delay] [expr {100 * [dict get $cell balance]}]]
            if {[dict exists $cell ratio]} { append row [format ", FF/SS %.3f, %.4f um2" [dict get $cell ratio] [dict get $cell area]] }
            set row
        } else {
            set name
        }
    }
}
proc rule_text {role} {
    global roles clock_gate_role delay_chain_rule slew_drives hold_least_drive
    switch -- $role {
        clock_gate {
            lassign $clock_gate_role vt drive
            return "the $vt clock gate of drive $drive"
        }
        clock_delay_buffer {
            lassign $delay_chain_rule vt ratio
            return "the smallest $vt buffer whose delay at FF is at least $ratio of that at SS"
        }
        slew_buffers { return "the fastest buffer of drive [dict get $slew_drives buffer] in each threshold" }
        slew_inverters { return "the fastest inverter of drive [dict get $slew_drives inverter] in each threshold" }
        hold_barred_buffers { return "the buffers under drive $hold_least_drive that the layout may use" }
        fill_cells { return "the spacer cells of each threshold, the first by name of each width, narrowest first" }
    }
    lassign [dict get $roles $role] vt least most
    if {$most == 0} { return "$vt buffers of drive $least and up, the fastest of each drive" }
    return "the fastest $vt buffer of drive $least"
}
dict for {role names} $picks {
    write_list $role.txt "$cell_source: [rule_text $role]" [role_rows $names]
}
write_list scan_twins.tcl "$cell_source: each rising-edge flop that has one, and its scan flop of the same threshold, drive and output pin" \
    [linsert [lmap {name twin} $twins { format "dict set scan_twins %-26s %s" $name $twin }] 0 "set scan_twins {}"]

set rows {}
dict for {name values} $layer_rc {
    lassign $values resistance capacitance
    lappend rows [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $name $resistance $capacitance]
}
dict for {via resistance} $vias {
    lappend rows "set_layer_rc -via $via -resistance $resistance"
}
lappend rows [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" $signal_r $signal_c]
lappend rows "set_wire_rc -clock -layer $clock_layer"
write_list layer_rc.tcl "$rules_path (wires) and $via_path (vias)" $rows

# make's view of the same lists
set lines {}
lappend lines "KIT_VTS = $wanted_vts"
lappend lines "KIT_TECH_LEF = $tech_lef"
foreach vt $wanted_vts { lappend lines "KIT_LEF_$vt = [dict get $vt_lef $vt]" }
lappend lines "KIT_CELL_LEFS = \$(KIT_TECH_LEF) [join [lmap vt $wanted_vts { string cat "\$(KIT_LEF_$vt)" }]]"
foreach corner {SS TT FF} {
    foreach vt $wanted_vts {
        set paths [lmap family [lsort [dict get $vt_families $vt]] { dict get $libraries $family,$vt,$corner path }]
        lappend lines "KIT_LIBS_${corner}_$vt = $paths"
    }
    lappend lines "KIT_LIBS_$corner = [join [lmap vt $wanted_vts { string cat "\$(KIT_LIBS_${corner}_$vt)" }]]"
}
lappend lines "KIT_DONT_USE_SYNTHESIS = [dict keys $dont_use_synthesis]"
lappend lines "KIT_DONT_USE_LAYOUT = [dict keys $dont_use_layout]"
foreach {role variable} {
    clock_tree_buffers KIT_CLOCK_TREE_BUFFERS clock_h_buffer KIT_CLOCK_H_BUFFER
    clock_region_buffer KIT_CLOCK_REGION_BUFFER clock_delay_buffer KIT_CLOCK_DELAY_BUFFER
    clock_gate KIT_CLOCK_GATE port_buffer KIT_PORT_BUFFER
    scan_enable_leaf KIT_SCAN_ENABLE_LEAF scan_enable_branch KIT_SCAN_ENABLE_BRANCH
    slew_buffers KIT_SLEW_BUFFERS slew_inverters KIT_SLEW_INVERTERS hold_barred_buffers KIT_HOLD_BARRED_BUFFERS
    fill_cells KIT_FILL_CELLS
} {
    lappend lines "export $variable = [dict get $picks $role]"
}
lappend lines "export KIT_SCAN_TWINS = $out/scan_twins.tcl"
lappend lines "export KIT_VT_CLASSES = $out/vt_classes.txt"
lappend lines "export KIT_LAYER_RC = $out/layer_rc.tcl"
write_list cells.mk "$lib_source, $lef_source and $rules_path" $lines

# The set is written beside the old one and swapped in whole, so that a failed run never leaves
# a partial one.
set staging $out.partial.[pid]
if {[catch {
    file delete -force $staging
    file mkdir $staging
    dict for {file text} $files {
        set channel [open [file join $staging $file] w]
        puts -nonewline $channel $text
        close $channel
    }
    if {[file exists $out]} {
        file rename $out $out.old.[pid]
        file rename $staging $out
        file delete -force $out.old.[pid]
    } else {
        file mkdir [file dirname $out]
        file rename $staging $out
    }
} message]} {
    fail "cannot write $out: $message"
}
unset staging
puts [format "kit_setup: %d libraries at each corner, %d cells, %d barred in synthesis and %d in layout, %d layers -> %s" \
      [llength [concat {*}[lmap vt $wanted_vts { dict get $vt_families $vt }]]] [dict size $cells] \
      [dict size $dont_use_synthesis] [dict size $dont_use_layout] [dict size $layer_rc] $out]
