# Global route of the placed partition, for the congestion map and its picture
set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6

# The lane clocks have no tree yet, and a net of 7,000 pins holds the router for many minutes.
# Special nets are left out of global routing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1000} { $net setSpecial }
}

global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Nets/*" visible false
save_image -width 3000 $::env(PICTURE)
exit
