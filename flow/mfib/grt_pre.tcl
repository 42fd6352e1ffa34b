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

# The H's and the taps' nets, built by hand ahead of the tree, get the double spacing that the tree
# builder gives its own upper nets. Without it their neighbours change with the routing: the same
# 98 um of M6 read 10.2 to 12.3 fF on the flow's extraction from bar to bar against 10.3 fF on the
# global routes, and on the flow's own global routes the top's registers were clocked 47.9 ps later
# on the sign-off's extraction than estimated (15.6 ps standard deviation), the partitions 26.2 ps
# (top-final-13). With the rule: 30.0 ps (9.5 ps) and 13.9 ps, and global route's error fell from
# 76.6 to 62.7 ps at worst and from 82 to 25 endpoints beyond 25 ps (top-trunk-1). Twice the width
# as well cost 32 ps of setup before the ECO and took 186 hold buffers (top-trunk-2).
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    if {![string match clock_h_* [$net getName]] && [$net getName] ne "core_clk_top"} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
puts "global route: $trunk_nets hand-built clock nets on double spacing"
