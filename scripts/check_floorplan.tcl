# Floorplan and scan targets of one level, held against its placed DEF and flow settings
# env: LEVEL (mfib_part or mfib), DEF, LEFS, CONFIG (the level's config.mk), NETLIST (synthesized),
# SETUP (the kit set-up's cells.mk), FLOW_FILES (the level's flow and ECO scripts and settings)

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}
proc stop {message} {
    puts "ERROR: $message"
    exit 2
}

foreach name {LEVEL DEF LEFS CONFIG NETLIST SETUP FLOW_FILES} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set level $::env(LEVEL)
foreach path [concat $::env(LEFS) $::env(DEF) $::env(CONFIG) $::env(NETLIST) $::env(SETUP) $::env(FLOW_FILES)] {
    if {![file readable $path]} { stop "cannot read $path" }
}

# design
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { stop "no placed design in $::env(DEF)" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]

# the kit set-up's variables
set kit {}
set handle [open $::env(SETUP) r]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(export\s+)?(KIT_\w+)\s*=\s*(.*)$} $line -> export name value]} {
        dict set kit $name [list [expr {$export ne ""}] [string trim $value]]
    }
}
close $handle
if {![dict size $kit]} { stop "no KIT_ variable in $::env(SETUP)" }

# flow settings, with the set-up's variables resolved
set handle [open $::env(CONFIG) r]
set config [read $handle]
close $handle
proc setting {name} {
    global config kit
    if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value]} {
        stop "the flow configuration sets no $name"
    }
    if {[regexp {^\$\((KIT_\w+)\)$} $value -> variable]} {
        if {![dict exists $kit $variable]} { stop "$name is \$($variable), which the set-up does not set" }
        set value [lindex [dict get $kit $variable] 1]
    }
    return $value
}

# Cells chosen by role come from the set-up: its exported lists and the scan twins. A cell name
# written into the flow or the ECO, or built from a stem, would not follow the kit.
set produced {}
dict for {name entry} $kit {
    lassign $entry export value
    if {!$export} continue
    if {$name eq "KIT_SCAN_TWINS"} {
        source $value
        if {![info exists scan_twins] || ![dict size $scan_twins]} { stop "$value holds no scan twin" }
        foreach cell [concat {*}$scan_twins] { dict set produced $cell 1 }
    } else {
        foreach cell $value { dict set produced $cell 1 }
    }
}
set named 0
foreach path $::env(FLOW_FILES) {
    set handle [open $path r]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        if {[string match "#*" [string trim $line]]} continue
        foreach cell [regexp -all -inline {[A-Za-z][A-Za-z0-9]*(?:\$[({]?\w+[)}]?)?_ASAP7_75t_[A-Za-z0-9_$*{}()]*} $line] {
            incr named
            if {[regexp {[$*{}()]} $cell]} {
                fail "[file tail $path]:$number builds the cell name $cell instead of taking it from the set-up"
            } elseif {![dict exists $produced $cell]} {
                fail "[file tail $path]:$number names $cell, which the set-up did not produce"
            }
        }
    }
    close $handle
}
puts "FIGURE flow_cell_names $named"

array set expected {
    mfib_part,top_layer M6 mfib,top_layer M7
    mfib_part,chains 8 mfib,chains 4
}
if {![info exists expected($level,chains)]} { stop "unknown level $level" }

# routing layers
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer ne $expected($level,top_layer)} {
    fail "MAX_ROUTING_LAYER is $top_layer, the level routes up to $expected($level,top_layer)"
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set limit [[[$block getTech] findLayer $top_layer] getRoutingLevel]
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
            fail "net [$net getName] has wire on [$layer getName]"
            break
        }
    }
}

# starting utilization
set utilization [setting FLOOR_UTILIZATION]
if {abs($utilization - 0.62) > 0.005} {
    fail "FLOOR_UTILIZATION is $utilization, the start is 0.62"
}

# macros, halos and placed utilization
set macro_halo [lindex [regexp -inline -line {^\s*export\s+MACRO_PLACE_HALO\s*=\s*(\S+)} $config] 1]
if {$macro_halo eq ""} { stop "the flow configuration sets no MACRO_PLACE_HALO" }
set cell_area 0.0
set blocked {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set halo [expr {[$master getName] eq "mfib_part" ? 0.0 : $macro_halo}]
        lappend blocked [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
                              [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
# union of the halo boxes, clipped to the core, by compressed coordinates
set clipped {}
foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, double([$core xMin]) / $dbu)}]
    set y0 [expr {max($y0, double([$core yMin]) / $dbu)}]
    set x1 [expr {min($x1, double([$core xMax]) / $dbu)}]
    set y1 [expr {min($y1, double([$core yMax]) / $dbu)}]
    if {$x1 > $x0 && $y1 > $y0} { lappend clipped [list $x0 $y0 $x1 $y1] }
}
set xs [lsort -real -unique [concat {*}[lmap box $clipped { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -real -unique [concat {*}[lmap box $clipped { list [lindex $box 1] [lindex $box 3] }]]]
set blocked_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        foreach box $clipped {
            lassign $box x0 y0 x1 y1
            if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                set blocked_area [expr {$blocked_area + ($xb - $xa) * ($yb - $ya)}]
                break
            }
        }
    }
}
set free [expr {$core_area - $blocked_area}]
if {$free <= 0} { stop "no free core area" }
set placed_utilization [expr {100.0 * $cell_area / $free}]

# The starting figure counts the synthesized netlist's cells, each flop at the size of its scan twin.
set handle [open $::env(NETLIST) r]
set netlist [read $handle]
close $handle
set start_area 0.0
set start_cells {}
set db [ord::get_db]
foreach {match cell name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(} $netlist] {
    regsub {^DFFHQNx(\d)} $cell {SDFHx\1} cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { stop "no LEF master for $cell" }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set start_area [expr {$start_area + $area}]
    dict set start_cells [string map {\\ {}} $name] $area
}
if {$start_area == 0} { stop "no standard cell in $::env(NETLIST)" }
puts [format "cells %.0f um2, core %.0f um2, macros and halos %.0f um2" $cell_area $core_area $blocked_area]
puts [format "FIGURE utilization_pct %.1f" $placed_utilization]
puts [format "FIGURE die_um %.2f x %.2f" $die_width $die_height]
if {$placed_utilization > 80.0} {
    fail [format "placed utilization %.1f%% is over 80%%" $placed_utilization]
}

if {$level eq "mfib_part"} {
    set start_utilization [expr {100.0 * $start_area / $free}]
    puts [format "FIGURE start_utilization_pct %.1f" $start_utilization]
    if {abs($start_utilization - 62.0) > 1.0} {
        fail [format "starting utilization %.1f%% is not within 1 point of 62%%" $start_utilization]
    }
} else {
    # The top counts its rows only, by region: the columns beside the partitions, the pair
    # channels, the middle gap and the north strip between them. Each port adds the buffer that
    # placement puts beside it.
    set parts {}
    foreach name {u_part0 u_part1 u_part2 u_part3} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { stop "no partition $name" }
        set box [$inst getBBox]
        dict set parts $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }
    set part_west [lindex [dict get $parts u_part0] 0]
    set part_east [lindex [dict get $parts u_part0] 2]
    proc region_at {x y} {
        global parts part_west part_east
        if {$x < $part_west} { return west }
        if {$x >= $part_east} { return east }
        if {$y >= [lindex [dict get $parts u_part0] 3]} { return north }
        if {$y >= [lindex [dict get $parts u_part1] 3]} { return pair01 }
        if {$y >= [lindex [dict get $parts u_part2] 3]} { return middle }
        if {$y >= [lindex [dict get $parts u_part3] 3]} { return pair23 }
        return under
    }
    set names {west north east pair01 pair23 middle}
    foreach name $names {
        set rows($name) 0.0
        set start($name) 0.0
        set placed($name) 0.0
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set height [expr {double([$box dy]) / $dbu}]
        foreach {left right} [list $x0 [expr {min($x1, $part_west)}] [expr {max($x0, $part_west)}] [expr {min($x1, $part_east)}] [expr {max($x0, $part_east)}] $x1] {
            if {$right <= $left} continue
            set region [region_at [expr {($left + $right) / 2}] $y]
            if {$region eq "under"} { fail "rows under the partitions at y $y"; continue }
            set rows($region) [expr {$rows($region) + ($right - $left) * $height}]
        }
    }

    # each synthesized cell by where it stands, and each port's buffer
    set synthesized $start_cells
    set buffer_area [expr {double([[$db findMaster [setting FLOOR_PORT_BUFFER]] getWidth]) * [[$db findMaster [setting FLOOR_PORT_BUFFER]] getHeight] / $dbu / $dbu}]
    set missing 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set region [region_at [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
        if {$region eq "under"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match TAPCELL* [$master getName]]} continue
        set placed($region) [expr {$placed($region) + $area}]
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $start_cells $name]} {
            set start($region) [expr {$start($region) + [dict get $start_cells $name]}]
            dict unset start_cells $name
        }
    }
    foreach area [dict values $start_cells] { set missing [expr {$missing + $area}] }
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk ring_clk}} continue
        set box [$bterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set region [region_at [expr {min(max($x, 0.5), $die_width - 0.5)}] [expr {min(max($y, 0.5), $die_height - 0.5)}]]
        if {$region eq "under"} { set region [region_at $x [lindex [dict get $parts u_part3] 3]] }
        set start($region) [expr {$start($region) + $buffer_area}]
        incr ports
    }
    set row_area 0.0
    set start_total $missing
    foreach name $names {
        set row_area [expr {$row_area + $rows($name)}]
        set start_total [expr {$start_total + $start($name)}]
        if {$rows($name) <= 0} { fail "region $name has no rows"; continue }
        set fill [expr {100.0 * $start($name) / $rows($name)}]
        puts [format "FIGURE fill_%s_pct %.1f (%.0f um2 of cells in %.0f um2 of rows, placed %.1f%%)" \
              $name $fill $start($name) $rows($name) [expr {100.0 * $placed($name) / $rows($name)}]]
        if {$fill > 70.0} { fail [format "region %s starts at %.1f%% of its rows, over 70%%" $name $fill] }
    }
    set start_utilization [expr {100.0 * $start_total / $row_area}]
    puts [format "FIGURE start_utilization_pct %.1f (%.0f um2 of cells and port buffers in %.0f um2 of rows, %.0f um2 of them no longer in the layout)" \
          $start_utilization $start_total $row_area $missing]
    if {abs($start_utilization - 62.0) > 1.0} {
        fail [format "starting utilization %.1f%% over the top's rows is not within 1 point of 62%%" $start_utilization]
    }

    # Each fence's fill: the synthesized cells that it holds, each flop at its scan twin's size,
    # against its boxes, and all its cells once placed. A fence must leave room for repair's buffers.
    set join_limit [setting FENCE_JOIN_LIMIT]
    set fences {}
    foreach fence [$block getGroups] {
        set region [$fence getRegion]
        if {$region eq "NULL"} continue
        set boxes {}
        set capacity 0.0
        foreach box [$region getBoundaries] {
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
            set capacity [expr {$capacity + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        }
        dict set fences [$fence getName] $boxes
        set fence_start 0.0
        set fence_placed 0.0
        foreach inst [$fence getInsts] {
            set master [$inst getMaster]
            set fence_placed [expr {$fence_placed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $synthesized $name]} { set fence_start [expr {$fence_start + [dict get $synthesized $name]}] }
        }
        if {$capacity <= 0} { fail "fence [$fence getName] has no area"; continue }
        set fill [expr {100.0 * $fence_start / $capacity}]
        puts [format "FIGURE fence_%s_pct %.1f (%.0f um2 of cells in %.0f um2, placed %.1f%%)" \
              [$fence getName] $fill $fence_start $capacity [expr {100.0 * $fence_placed / $capacity}]]
        if {$fill > 100.0 * $join_limit} {
            fail [format "fence %s starts at %.1f%%, over the %.0f%% up to which repair's buffers join it" [$fence getName] $fill [expr {100.0 * $join_limit}]]
        }
    }
    if {![dict size $fences]} { fail "the DEF has no fences" }

    # The H's stops: its placed buffers and the middle gap's unfenced pieces of rows (a fenced piece
    # holds reset registers). Every band of rows must have one within reach of a clock wire without
    # repeaters, and every region driver must stand near its band.
    set reach [expr {1.5 * [setting FLOOR_H_REPEAT]}]
    set stops {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(h_\w+|top_root)$} [$inst getName]]} continue
        set box [$inst getBBox]
        dict set stops [$inst getName] [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {[region_at [expr {($x0 + $x1) / 2}] $y] ne "middle"} continue
        set fenced 0
        dict for {name boxes} $fences {
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {($x0 + $x1) / 2 >= $bx0 && ($x0 + $x1) / 2 < $bx1 && $y >= $by0 && $y < $by1} { set fenced 1 }
            }
        }
        if {$fenced} continue
        dict set stops [format "gap_%.0f" [expr {($x0 + $x1) / 2}]] [list [expr {($x0 + $x1) / 2}] $y]
    }
    proc box_distance {x y boxes} {
        set best 1e9
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
            set best [expr {min($best, $dx + $dy)}]
        }
        return $best
    }
    set bands $fences
    dict set bands west [list [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] $part_west [expr {double([$core yMax]) / $dbu}]]]
    dict for {band boxes} $bands {
        set nearest ""
        set distance 1e9
        dict for {stop xy} $stops {
            set d [box_distance {*}$xy $boxes]
            if {$d < $distance} {
                set distance $d
                set nearest $stop
            }
        }
        puts [format "FIGURE clock_stop_%s_um %.1f (%s)" $band $distance $nearest]
        if {$distance > $reach} { fail [format "band %s is %.1f um from the nearest stop of the H, over %.0f um" $band $distance $reach] }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^clock_region_(\w+)$} [$inst getName] -> name]} continue
        set band [expr {[string match east_* $name] ? "east" : $name}]
        if {![dict exists $bands $band]} { fail "clock driver [$inst getName] has no band $band"; continue }
        set box [$inst getBBox]
        set distance [box_distance [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] [dict get $bands $band]]
        puts [format "FIGURE clock_driver_%s_um %.1f" $name $distance]
        if {$distance > $reach} { fail [format "clock driver %s is %.1f um from its band, over %.0f um" [$inst getName] $distance $reach] }
    }

    # outline and channels
    set aspect [expr {$die_width / $die_height}]
    puts [format "FIGURE aspect %.3f" $aspect]
    if {$aspect < 1.45 || $aspect > 1.55} { fail [format "die aspect %.3f is outside 1.45 to 1.55" $aspect] }
    foreach {upper lower} {u_part0 u_part1 u_part1 u_part2 u_part2 u_part3} {
        set channel [expr {[lindex [dict get $parts $upper] 1] - [lindex [dict get $parts $lower] 3]}]
        puts [format "FIGURE channel_%s_%s_um %.2f" $upper $lower $channel]
        if {$channel > 12.0} { fail [format "channel between %s and %s is %.2f um, over 12 um" $upper $lower $channel] }
    }
}

# keep-outs: no standard cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[string match ENDCAP* [$master getType]] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set cx [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set cy [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    foreach area $blocked {
        lassign $area x0 y0 x1 y1
        if {$cx > $x0 + 0.3 && $cx < $x1 - 0.3 && $cy > $y0 + 0.3 && $cy < $y1 - 0.3} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] sits in a macro halo" }
            break
        }
    }
}
puts "FIGURE halo_intruders $intruders"

# pin sides
proc side_of {bterm} {
    global block dbu die_width die_height
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set distances [list [list west $x] [list east [expr {$die_width - $x}]] [list south $y] [list north [expr {$die_height - $y}]]]
    return [lindex [lsort -real -index 1 $distances] 0 0]
}
if {$level eq "mfib_part"} {
    set sides {lane*_key_* west wr_* south lane*_res_* east lane*_evt_* east core_clk south core_rst south scan_* south}
} else {
    set sides {key* west res* east ring_in_* north ring_out_* north core_clk south ring_clk south core_rst_n south ring_rst_n south scan_* south}
}
set checked 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            incr checked
            if {[side_of $bterm] ne $side} { fail "pin $name is on the [side_of $bterm] edge, not $side" }
            break
        }
    }
}
if {$checked != $signal_pins} {
    fail "[expr {$signal_pins - $checked}] pins have no side rule"
}

# pipe order on the west edge: keys of pipe P above those of pipe P+1
if {$level eq "mfib"} {
    set previous ""
    for {set pipe 0} {$pipe < 8} {incr pipe} {
        set bterm [$block findBTerm key${pipe}_valid]
        if {$bterm eq "NULL"} { fail "no pin key${pipe}_valid"; continue }
        set y [[$bterm getBBox] yMin]
        if {$previous ne "" && $y >= $previous} { fail "key${pipe}_valid is not south of key[expr {$pipe - 1}]_valid" }
        set previous $y
    }
}

# macro orientation
set orientation_checked 0
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set orient [$inst getOrient]
    if {[regexp {lanes\[(\d)\]\..*walk\[(\d+)\]\.} $name -> lane walk_level]} {
        set want [expr {$walk_level % 2 == 0 ? ($lane == 0 ? "MY" : "R0") : ($lane == 0 ? "R180" : "MX")}]
        incr orientation_checked
        if {$orient ne $want} { fail "$name is $orient, not $want" }
    } elseif {[regexp {^u_part(\d)$} $name -> part]} {
        set want [expr {$part % 2 == 0 ? "R0" : "MX"}]
        incr orientation_checked
        if {$orient ne $want} { fail "$name is $orient, not $want" }
    } elseif {$level eq "mfib" && [[$inst getMaster] getName] eq "fakeram_256x64"} {
        incr orientation_checked
        # against the core's east edge, pins to the west and the rows beside the wire band
        if {$orient ne "R0"} { fail "$name is $orient, not R0 (pins west)" }
    }
}
set expected_macros [expr {$level eq "mfib_part" ? 26 : 6}]
if {$orientation_checked != $expected_macros} {
    fail "$orientation_checked macros had their orientation checked, $expected_macros expected"
}

# scan chains: each scan_in bit reaches a scan flop, each scan_out bit is driven by one
# Follows a net through port buffers, forward to a scan input or back to a scan flop's output.
proc reaches_scan_flop {net forward} {
    set nets [list $net]
    for {set hops 0} {$hops < 40 && [llength $nets] > 0} {incr hops} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $cell] && (($forward && $pin eq "SI") || (!$forward && $pin eq "QN"))} { return 1 }
                if {[regexp {^(BUF|HB|INV)} $cell] && (($forward && $pin eq "A") || (!$forward && $pin eq "Y"))} {
                    set other [$inst findITerm [expr {$forward ? "Y" : "A"}]]
                    if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}

set chains $expected($level,chains)
set first [expr {$level eq "mfib" ? 32 : 0}]
for {set chain $first} {$chain < $first + $chains} {incr chain} {
    foreach {port pin_name} {scan_in SI scan_out QN} {
        set bterm [$block findBTerm "${port}\[$chain\]"]
        if {$bterm eq "NULL"} { fail "no port ${port}\[$chain\]"; continue }
        if {![reaches_scan_flop [$bterm getNet] [expr {$port eq "scan_in"}]]} {
            fail "${port}\[$chain\] does not reach a scan flop"
        }
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFH* [[$inst getMaster] getName]]} { incr plain }
}
puts "FIGURE plain_flops $plain"
if {$plain > 0} { fail "$plain flops were not swapped for scan flops" }

if {[llength $failures] > 0} {
    puts "FLOORPLAN CHECK FAIL: [llength $failures] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
