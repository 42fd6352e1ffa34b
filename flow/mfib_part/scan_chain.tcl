# One scan chain stitched in a given order, at either level: scan_in[port] drives the first flop's SI,
# each flop's QN the next one's SI, and the last flop's QN drives scan_out[port] in place of the RTL's
# low tie. Each entry of the order is a list whose first element is the flop.

proc stitch_chain {block port order} {
    # scan_in to the first flop
    set scan_in [$block findBTerm scan_in\[$port\]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$port\]]
        $scan_in connect $net
    }

    # each flop's QN to the next one's SI
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain${port}_[$inst getName]]
            $output connect $net
        }
    }

    # The RTL ties scan_out low. That driver goes, and the last flop drives the port.
    set scan_out [$block findBTerm scan_out\[$port\]]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    $scan_out connect $net
}
