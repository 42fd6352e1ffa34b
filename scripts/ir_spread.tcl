# Static IR drop of the routed top with each partition's power drawn over its own M6 straps.
#
# The sign-off's drop analysis draws a hardened block's power at one node near its middle; the
# partitions' power enters their straps at every M7 crossing. This check puts a slice instance with
# one VDD and one VSS M6 rect over each strap pair of each partition, gives each slice the power of
# the partition's own cells and memories beneath it, and solves each supply net with the top's own
# cells at the power that the sign-off's workload gave them. It runs in two steps, each its own
# session, because the slice cells must be in the database that the timer reads:
#   STEP=slices  LEFS TOP_DEF PART_DEF PART_POWER PART_REPORT PART_LIMITS SLICE_WIDTH OUT_ODB SLICE_POWER
#   STEP=solve   OUT_ODB SLICE_POWER TOP_POWER TOP_LIMITS RC_FILE SUPPLY_V REPORTS
# Figures are printed as "ir_spread: ..." lines; the last line is PASS or FAIL ir_spread.

proc fail {message} {
    puts "FAIL ir_spread: $message"
    exit 1
}
proc need {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
}
proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
# macro_mw entries of a limits file: each named macro's power added to every instance of it, in W
proc macro_watts {path} {
    set watts {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> name mw]} { dict set watts $name [expr {$mw / 1000.0}] }
    }
    return $watts
}
# instance -> total W from a power report with a header row: instance cell internal switching leakage total
proc instance_watts {path} {
    set watts {}
    set lines [split [read_file $path] \n]
    if {[lindex [split [lindex $lines 0] \t] 0] ne "instance" || [lindex [split [lindex $lines 0] \t] 5] ne "total_w"} {
        fail "$path has no header 'instance ... total_w'"
    }
    foreach line [lrange $lines 1 end] {
        if {$line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { fail "unparsed line in $path: $line" }
        dict set watts [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
    }
    return $watts
}

need STEP
if {$::env(STEP) eq "slices"} {
    need {LEFS TOP_DEF PART_DEF PART_POWER PART_REPORT PART_LIMITS SLICE_WIDTH OUT_ODB SLICE_POWER}
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $::env(TOP_DEF)
    set db [ord::get_db]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set part [$db findMaster mfib_part]
    if {$part eq "NULL"} { fail "no master mfib_part in the LEFs" }
    set height [$part getHeight]

    # the partition's strap pairs, bottom to top, in its own frame
    set straps {}
    foreach term {VDD VSS} {
        set boxes {}
        foreach mpin [[$part findMTerm $term] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M6"} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
        dict set straps $term [lsort -integer -index 1 $boxes]
    }
    set vdd [dict get $straps VDD]
    set vss [dict get $straps VSS]
    if {[llength $vdd] == 0 || [llength $vdd] != [llength $vss]} { fail "partition straps: [llength $vdd] VDD and [llength $vss] VSS on M6" }
    set x0 [lindex $vdd 0 0]
    set x1 [lindex $vdd 0 2]
    set columns [expr {max(1, int(round(double($x1 - $x0) / ($::env(SLICE_WIDTH) * $dbu))))}]
    set width [expr {($x1 - $x0) / $columns}]

    # power of the partition's cells and memories, binned by slice in its own frame
    set part_watts [instance_watts $::env(PART_POWER)]
    set macros [macro_watts $::env(PART_LIMITS)]
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_file $::env(PART_REPORT)] -> part_mw]} { fail "no power_mw in $::env(PART_REPORT)" }
    set locations {}
    set in_components 0
    foreach line [split [read_file $::env(PART_DEF)] \n] {
        if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {$in_components && [regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x y]} {
            dict set locations [string map {\\ {}} $name] [list $x $y]
        }
    }
    if {[dict size $locations] == 0} { fail "no placed components in $::env(PART_DEF)" }
    # Each pair's tile reaches halfway to the next pair; a cell's power goes to the tiles and
    # columns under its outline by area, so that a memory's spreads over the straps above it.
    set pairs [llength $vdd]
    set edges [list 0]
    for {set pair 1} {$pair < $pairs} {incr pair} {
        lappend edges [expr {([lindex $vdd [expr {$pair - 1}] 1] + [lindex $vdd $pair 1]) / 2.0}]
    }
    lappend edges $height
    set bins [lrepeat [expr {$pairs * $columns}] 0.0]
    set total 0.0
    set missing 0
    dict for {name entry} $part_watts {
        lassign $entry cell watts
        if {[dict exists $macros $cell]} { set watts [expr {$watts + [dict get $macros $cell]}] }
        set total [expr {$total + $watts}]
        if {$watts == 0.0} continue
        set key [string map {\\ {}} $name]
        set master [$db findMaster $cell]
        if {![dict exists $locations $key] || $master eq "NULL"} { incr missing; continue }
        lassign [dict get $locations $key] left bottom
        set right [expr {$left + [$master getWidth]}]
        set top [expr {$bottom + [$master getHeight]}]
        set area [expr {double($right - $left) * ($top - $bottom)}]
        set first [expr {min($columns - 1, max(0, int(($left - $x0) / $width)))}]
        set last [expr {min($columns - 1, max(0, int(($right - 1 - $x0) / $width)))}]
        for {set pair 0} {$pair < $pairs} {incr pair} {
            set dy [expr {min($top, [lindex $edges [expr {$pair + 1}]]) - max($bottom, [lindex $edges $pair])}]
            if {$dy <= 0} continue
            for {set column $first} {$column <= $last} {incr column} {
                set cx0 [expr {$column == 0 ? $left : max($left, $x0 + $column * $width)}]
                set cx1 [expr {$column == $columns - 1 ? $right : min($right, $x0 + ($column + 1) * $width)}]
                if {$cx1 <= $cx0} continue
                set bin [expr {$pair * $columns + $column}]
                lset bins $bin [expr {[lindex $bins $bin] + $watts * ($cx1 - $cx0) * $dy / $area}]
            }
        }
    }
    set binned 0.0
    foreach value $bins { set binned [expr {$binned + $value}] }
    if {abs($binned - $total) > 1e-3 * $total} { fail [format "%.3f mW of the partition's power fell outside its straps' tiles" [expr {($total - $binned) * 1000.0}]] }
    if {$missing > 0} { fail "$missing powered instances of the partition's power report are not in $::env(PART_DEF) or have no LEF" }
    if {abs($total * 1000.0 - $part_mw) > 0.01 * $part_mw} {
        fail [format "the partition's instances and memories add up to %.2f mW, its run gave %.2f mW" [expr {$total * 1000.0}] $part_mw]
    }
    puts [format "ir_spread: partition power %.2f mW over %d slices of %.3f um by %d strap pairs" $part_mw [expr {$pairs * $columns}] [expr {double($width) / $dbu}] $pairs]

    # slice masters, one per strap pair, with the pair's rects relative to the slice's bottom
    set lib [odb::dbLib_create $db ir_slices $tech]
    set masters {}
    set out [open $::env(SLICE_POWER) w]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $part} continue
        set mirrored [expr {[$inst getOrient] eq "MX"}]
        if {!$mirrored && [$inst getOrient] ne "R0"} { fail "[$inst getName] stands [$inst getOrient]; only N and FS are handled" }
        lassign [$inst getLocation] ox oy
        for {set pair 0} {$pair < $pairs} {incr pair} {
            set a [lindex $vdd $pair]
            set b [lindex $vss $pair]
            if {$mirrored} {
                set ra [list [expr {$height - [lindex $a 3]}] [expr {$height - [lindex $a 1]}]]
                set rb [list [expr {$height - [lindex $b 3]}] [expr {$height - [lindex $b 1]}]]
            } else {
                set ra [list [lindex $a 1] [lindex $a 3]]
                set rb [list [lindex $b 1] [lindex $b 3]]
            }
            set bottom [expr {min([lindex $ra 0], [lindex $rb 0])}]
            set top [expr {max([lindex $ra 1], [lindex $rb 1])}]
            set key "[expr {[lindex $ra 0] - $bottom}] [expr {[lindex $rb 0] - $bottom}] [expr {$top - $bottom}]"
            if {![dict exists $masters $key]} {
                set master [odb::dbMaster_create $lib slice[dict size $masters]]
                $master setWidth $width
                $master setHeight [expr {$top - $bottom}]
                $master setType CORE
                foreach term {VDD VSS} signal {POWER GROUND} span [list $ra $rb] {
                    set mpin [odb::dbMPin_create [odb::dbMTerm_create $master $term INOUT $signal]]
                    odb::dbBox_create $mpin [$tech findLayer M6] 0 [expr {[lindex $span 0] - $bottom}] $width [expr {[lindex $span 1] - $bottom}]
                }
                $master setFrozen
                dict set masters $key $master
            }
            for {set column 0} {$column < $columns} {incr column} {
                set name "[$inst getName]_slice_${pair}_$column"
                set slice [odb::dbInst_create $block [dict get $masters $key] $name]
                $slice setLocation [expr {$ox + $x0 + $column * $width}] [expr {$oy + $bottom}]
                $slice setPlacementStatus FIRM
                foreach term {VDD VSS} { [$slice findITerm $term] connect [$block findNet $term] }
                puts $out "$name\t[lindex $bins [expr {$pair * $columns + $column}]]"
                incr count
            }
        }
        puts $out "[$inst getName]\t0.0"
    }
    close $out
    if {$count == 0} { fail "no instance of mfib_part in $::env(TOP_DEF)" }
    write_db $::env(OUT_ODB)
    puts "ir_spread: $count slices written to $::env(OUT_ODB)"
    exit 0
}

if {$::env(STEP) ne "solve"} { fail "STEP is $::env(STEP), not slices or solve" }
need {OUT_ODB SLICE_POWER TOP_POWER TOP_LIMITS RC_FILE SUPPLY_V REPORTS}
read_db $::env(OUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS)

# Sheet resistance of each layer from the platform's resistance per um at the layer's minimum
# width, and each cut's from its own; M8 and M9, for which the platform gives none, take M7's.
set per_um {}
set per_cut {}
foreach line [split [read_file $::env(RC_FILE)] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+([0-9.eE+-]+)} $line -> layer r]} { dict set per_um $layer $r }
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+([0-9.eE+-]+)} $line -> layer r]} { dict set per_cut $layer $r }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $per_um $layer]} { fail "no resistance for $layer in $::env(RC_FILE)" }
    set object [$tech findLayer $layer]
    set sheet [expr {[dict get $per_um $layer] * 1000.0 * [$object getWidth] / $dbu}]
    $object setResistance $sheet
    dict set sheets $layer $sheet
}
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance [dict get $sheets M7] }
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $per_cut $via]} { fail "no resistance for $via in $::env(RC_FILE)" }
    [$tech findLayer $via] setResistance [expr {[dict get $per_cut $via] * 1000.0}]
}
[$tech findLayer V9] setResistance [expr {[dict get $per_cut V8] * 1000.0}]
puts [format "ir_spread: sheet resistance M1 %.3f, M7 to M9 %.3f ohm" [dict get $sheets M1] [dict get $sheets M7]]

# power of every instance: the top's cells from the sign-off's workload, its memories with their
# added macro power, the partitions' through their slices
set watts {}
set macros [macro_watts $::env(TOP_LIMITS)]
dict for {name entry} [instance_watts $::env(TOP_POWER)] {
    lassign $entry cell value
    if {[dict exists $macros $cell]} { set value [expr {$value + [dict get $macros $cell]}] }
    dict set watts $name $value
}
foreach line [split [read_file $::env(SLICE_POWER)] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name value
    dict set watts $name $value
}
set total 0.0
set unpowered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} { incr unpowered }
        continue
    }
    set value [dict get $watts $name]
    set total [expr {$total + $value}]
    psm::set_inst_power $inst [sta::cmd_scene] $value
}
if {$unpowered > 0} { fail "$unpowered instances have no power in $::env(TOP_POWER) or $::env(SLICE_POWER)" }
puts [format "ir_spread: %.2f mW in all" [expr {$total * 1000.0}]]

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(SUPPLY_V) }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read_file $::env(TOP_LIMITS)] -> limit]} { fail "no ir_drop_pct in $::env(TOP_LIMITS)" }
set worst 0.0
foreach name {VDD VSS} {
    set file $::env(REPORTS)/$name.voltage.csv
    file delete $file
    analyze_power_grid -net $name -voltage_file $file
    # the worst node is the one furthest from the rail's own voltage
    set lines [lrange [split [read_file $file] \n] 1 end]
    set rail [expr {$name eq "VDD" ? $::env(SUPPLY_V) : 0.0}]
    set far 0.0
    set where ""
    foreach line $lines {
        if {$line eq ""} continue
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { fail "unparsed line in $file: $line" }
        set drop [expr {abs($rail - [lindex $fields 5])}]
        if {$drop > $far} { set far $drop; set where [lrange $fields 0 4] }
    }
    if {$where eq ""} { fail "$file holds no node" }
    set pct [expr {100.0 * $far / $::env(SUPPLY_V)}]
    puts [format "ir_spread: %s worst drop %.2f%% (%.1f mV) at %s" $name $pct [expr {$far * 1000.0}] $where]
    set worst [expr {max($worst, $pct)}]
}
if {$worst > $limit} { fail [format "worst drop %.2f%% over the limit of %.2f%%" $worst $limit] }
puts [format "PASS ir_spread: worst drop %.2f%% within %.2f%%" $worst $limit]
