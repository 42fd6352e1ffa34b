# Pins of mfib: keys west and results east beside their partition, ring north, clocks, resets and scan south

source $::env(RESULTS_DIR)/outline.tcl
set block [ord::get_db_block]

# port names by pattern, bus bits in ascending order
proc top_ports {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
        lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    return [lmap port [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $port 2 }]
}

# Spreads pins evenly along a vertical edge from top to bottom, or a horizontal one from left to right.
proc pins_along {names layer edge from to} {
    set pitch [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $pitch / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 [expr {$to - ($position - $from)}]] }
            east  { set location [list $::outline(die_width) [expr {$to - ($position - $from)}]] }
            north { set location [list $position $::outline(die_height)] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# The partition pin that a port's net reaches, directly or through up to three cells (a key passes
# its port buffer, the hold gate and the key stage's register), and its height on the die. Only
# nets of a few loads are followed, so that a tracing never spreads over a control net.
proc partition_pin {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list $net]
    set seen [list $net]
    for {set depth 0} {$depth <= 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq "mfib_part"} { return $iterm }
            }
            if {[llength [$net getITerms]] > 4} continue
            foreach iterm [$net getITerms] {
                if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                foreach other [[$iterm getInst] getITerms] {
                    if {!($output ? [$other isInputSignal] : [$other isOutputSignal])} continue
                    set found [$other getNet]
                    if {$found ne "NULL" && [$found getSigType] eq "SIGNAL" && [lsearch -exact $seen $found] < 0} {
                        lappend next $found
                        lappend seen $found
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}
proc die_y {iterm} {
    set box [[$iterm getMTerm] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign $::outline([[$iterm getInst] getName]) x bottom orient
    return [expr {$orient eq "MX" ? $bottom + $::outline(part_height) - $y : $bottom + $y}]
}

# Keys on the west edge and results on the east edge, each at the height of the partition pin that
# it feeds, so that its wire crosses the column straight. A pipe's ready goes beside its valid, on
# the side away from its data. Where a pin cannot be traced, the pipe's pins spread evenly over its
# half of the partition, the lower pipe number to the north.
set ::east_heights {}
proc pins_at_partition {names layer edge from to} {
    set block [ord::get_db_block]
    set heights {}
    set valid ""
    foreach name $names {
        set iterm [partition_pin [$block findBTerm $name]]
        if {$iterm ne ""} {
            dict set heights $name [die_y $iterm]
            if {[string match *_valid $name]} { set valid $name }
        }
    }
    set ready [lsearch -inline $names *_ready]
    if {$ready ne "" && $valid ne ""} {
        set valid_y [dict get $heights $valid]
        set nearest ""
        dict for {name y} $heights {
            if {$name ne $valid && ($nearest eq "" || abs($y - $valid_y) < abs($nearest - $valid_y))} { set nearest $y }
        }
        dict set heights $ready [expr {2 * $valid_y - $nearest}]
    }
    if {[dict size $heights] != [llength $names]} {
        puts [format "pins: %d of %d pins of %s untraced, spread evenly" \
              [expr {[llength $names] - [dict size $heights]}] [llength $names] [lindex $names 0]]
        if {$edge eq "east"} { error "pins: result pins must be traced to keep them clear of the memories" }
        pins_along $names $layer $edge $from $to
        return
    }
    if {$edge eq "east"} {
        # placed once every pipe's heights are known, clear of the memories
        dict for {name y} $heights { dict set ::east_heights $name $y }
        return
    }
    set x [expr {$edge eq "west" ? 0 : $::outline(die_width)}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x [dict get $heights $name]] -force_to_die_boundary
    }
}

# The memories stand against the east edge, so no pin fits beside them. A result pin whose
# partition pin lies at their height moves to the nearer end of the memory stack, in its order,
# and pins further out move on as far as they must to keep one pitch between pins.
proc east_pins {layer pitch} {
    set low [expr {$::outline(trim_south) - $pitch}]
    set high [expr {$::outline(trim_north) + $pitch}]
    set middle [expr {($low + $high) / 2}]
    set north {}
    set south {}
    dict for {name y} $::east_heights {
        if {$y >= $middle} { lappend north [list $name $y] } else { lappend south [list $name $y] }
    }
    set placed {}
    set last [expr {$high - $pitch}]
    foreach pin [lsort -real -index 1 $north] {
        set last [expr {max([lindex $pin 1], $last + $pitch)}]
        dict set placed [lindex $pin 0] $last
    }
    set last [expr {$low + $pitch}]
    foreach pin [lsort -real -decreasing -index 1 $south] {
        set last [expr {min([lindex $pin 1], $last - $pitch)}]
        dict set placed [lindex $pin 0] $last
    }
    set moved 0
    dict for {name y} $placed {
        if {abs($y - [dict get $::east_heights $name]) > 0.001} { incr moved }
        place_pin -pin_name $name -layer $layer -location [list $::outline(die_width) $y] -force_to_die_boundary
    }
    puts [format "pins: %d result pins on the east edge, %d moved clear of the memories (%.2f to %.2f um)" \
          [dict size $placed] $moved $low $high]
}

for {set part 0} {$part < 4} {incr part} {
    set bottom [lindex $::outline(u_part$part) 1]
    set middle [expr {$bottom + $::outline(part_height) / 2}]
    set top [expr {$bottom + $::outline(part_height)}]
    foreach pipe [list [expr {2 * $part}] [expr {2 * $part + 1}]] from [list $middle $bottom] to [list $top $middle] {
        pins_at_partition [concat key${pipe}_valid key${pipe}_ready [top_ports $block key${pipe}_data*]] M4 west $from $to
        pins_at_partition [concat res${pipe}_valid [top_ports $block res${pipe}_data*]] M4 east $from $to
    }
}
east_pins M4 0.192

# The ring enters over the middle third of the north strip, so that the ring master stands there and
# leaves the strip's west end to the bridge's core side and the write scheduler, beside the trunk.
set ring [concat ring_in_valid [top_ports $block ring_in_data*] ring_out_valid [top_ports $block ring_out_data*]]
pins_along $ring M5 north [expr {$::outline(part_x) + $::outline(part_width) / 3}] [expr {$::outline(part_x) + 2 * $::outline(part_width) / 3}]

# Both clocks and both resets enter under the west column, where the roots of the clock trees sit
# and whence the resets run up to their synchronizers at the middle gap's west end.
set west_x [expr {$::outline(margin) + 0.3}]
foreach name {core_clk ring_clk ring_rst_n core_rst_n} {
    place_pin -pin_name $name -layer M5 -location [list $west_x 0] -force_to_die_boundary
    set west_x [expr {$west_x + 0.48}]
}

# A partition's scan pins face its pair channel. Each chain's top ports stand on the south edge
# under that pin, so the chain runs straight up over the partitions on M7 and adds no east-west
# wire to the channels. The four partitions' pins of one chain share an x, so each is offset by
# its partition's number of pin pitches.
set taken {}
for {set chain 0} {$chain < 32} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne "mfib_part"} continue
            set box [[$iterm getMTerm] getBBox]
            set part [string index [$inst getName] end]
            set x [expr {$::outline(part_x) + ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] + 0.192 * $part}]
            place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
            lappend taken $port
        }
    }
}

# The scan enable and the top's own chains enter under the east column.
set names [list scan_en]
for {set port 32} {$port < 36} {incr port} { lappend names scan_in\[$port\] scan_out\[$port\] }
foreach port [lsort -unique [concat [top_ports $block scan_in*] [top_ports $block scan_out*]]] {
    if {[lsearch -exact $taken $port] < 0 && [lsearch -exact $names $port] < 0} { lappend names $port }
}
set east_left [expr {$::outline(part_x) + $::outline(part_width) + 0.5}]
pins_along $names M5 south $east_left [expr {$::outline(die_width) - $::outline(margin) - 0.5}]
