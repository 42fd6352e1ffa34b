# Share of each routing layer's tracks that global routing holds back, for the top's own routes

# The floorplan sets a quarter of every layer aside, which the placement's congestion estimate keeps.
# At global route the same reserve leaves about 9,000 tracks over on the top (top-floor-1), mostly in
# the crowded channels, and the global router then sends long nets round them on M2 and M3. The
# estimate prices those detours; the detailed router takes the straight way on M5 to M7. One net of
# the punt counters read 29.0 fF and 3.2 kOhm on the global routes and 10.1 fF and 2.0 kOhm once
# extracted, and the estimated slack on such paths lay up to 136 ps under the extracted one. With a
# tenth held back, global route left about 170 tracks over, and that net read 14.3 fF and 1.75 kOhm
# (top-corr-4). Placement keeps the floorplan's quarter.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(GRT_LAYER_ADJUSTMENT)
puts "global route: $layers hold back $::env(GRT_LAYER_ADJUSTMENT) of their tracks"
