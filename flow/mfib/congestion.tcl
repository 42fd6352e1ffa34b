# Global route of the placed top, with the flow's layers and adjustment, for the overflow and the
# congestion of the channels and strips

read_db $::env(ODB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# The top's own clock has no tree yet, and a net of 10,000 pins holds the router for many minutes.
# Special nets are left out of global routing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [llength [$net getITerms]] > 1000} {
        puts "congestion: [$net getName] with [llength [$net getITerms]] pins left out"
        $net setSpecial
    }
}

global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose
