# Stacks from M2 to M7 in the pair channels' rows stand only at two of every three M7 pairs: the
# third pair's stacks closed most M4 and M6 tracks over the channels' west ends (top-gate-5). The
# grid's minimum-area patches on M3 to M6 at those stacks go with them, since alone they float.
source $::env(RESULTS_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(PDN_M7_PITCH) * $dbu)}]
set first {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {$first eq "" || [$box xMin] < $first} { set first [$box xMin] }
    }
}
set removed 0
foreach pair {pair01 pair23} {
    lassign $::outline($pair) - - bottom top
    set y0 [expr {round($bottom * $dbu)}]
    set y1 [expr {round($top * $dbu)}]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {$via eq "NULL"} continue
                    if {[[$via getTopLayer] getName] ni {M3 M4 M5 M6 M7}} continue
                } elseif {[$box getWireShapeType] ne "DRCFILL" || [[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
                    continue
                }
                set column [expr {(([$box xMin] + [$box xMax]) / 2 - $first) / $pitch}]
                if {$column % 3 != 2} continue
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "pdn_post: $removed cuts and patches of M2 to M7 stacks taken out of the pair channels' rows"
