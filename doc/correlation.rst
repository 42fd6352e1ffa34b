Correlation record
==================

Each stage of the flow that repairs timing does so on estimated parasitics: placement on wires
estimated from the placed pins, the clock tree on the same estimate with the tree's own wires, and
global routing on the global routes. The requirement is that the estimate after global routing lies
within 25 ps of the extracted slack on the 500 worst endpoints at every level, and that each stage's
setup margin is recorded with the error measured behind it. This page is that record.

The error of a stage is the extracted setup slack of an endpoint less the slack that the stage
estimated for it, over the 500 worst endpoints of the stage's own report. A positive error means the
estimate was pessimistic. ``make part-correlation`` measures all three stages against the final
extraction (``scripts/correlation.tcl``), and judges only the global-route stage.

Both estimates and extraction take the per-layer RC of the kit's extraction rules, from the
generated kit set-up (plan, section Generated set-up). Clock wires are estimated as M5.

Partition ``mfib_part``
-----------------------

Figures from run part-final-25 (commit edea459, rebuilt with the same figures in a clean checkout of
that commit). Setup at SS, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin held
     - Worst estimated setup
     - Mean error
     - 95% of endpoints within
     - Largest error
   * - Placement, ideal clock
     - 0
     - +36.6
     - -8.5
     - 68.2
     - -122.1
   * - Clock tree
     - 0
     - -2.0
     - +19.6
     - 88.3
     - +123.5
   * - Global route
     - 0
     - +1.1
     - -0.1
     - 11.7
     - -21.3

The global-route stage passes: no endpoint lies beyond 25 ps, and the largest error is optimistic
(-21.3 ps at lane 0's ``input_write_data[13]``, where the extraction puts 20 to 25% more on the
buffer nets beside the write pins). The extracted setup slack is +0.7 ps in the flow's own report
and +7.1 ps in sign-off's. The flow holds 18 ps of hold margin at the clock tree and global route,
because hold at the ports reads up to 14 ps worse on extracted wires.

The placement and clock-tree estimates scatter far more than the global route's (95% within 68 and
88 ps), in both directions, so no single setup margin at those stages would stand for their error.
The flow holds none there and repairs setup again at global route, where the error is small. The
earlier errors came from two causes that the global-route step now removes: wires along the die
edge, in the margins without rows, which the estimate priced like wires over rows, and small drivers
with slow edges on long legs. The margins are closed to M2, M4 and M6 and those drivers are sized up
before global routing (runs part_reset record).

History of the global-route figure:

.. list-table::
   :header-rows: 1

   * - Run
     - Largest error
     - Endpoints beyond 25 ps
     - Cause of the worst
   * - part-final-2
     - 42.2
     - 2
     - lane 0's gate enable
   * - part-final-4
     - 106.8
     - 9
     - lane 1's reset through seven small inverters
   * - part-final-7
     - 99.6
     - 12
     - key bits and the gate enable on legs in the margins (reset now by region)
   * - part-final-26
     - 34.9
     - 4
     - as part-final-7, with the kit's layer RC and the new key budget
   * - part-final-25
     - 21.3
     - 0
     - passes

Top ``mfib``
------------

Figures from ``make top-extract top-correlation`` on the routed tops: the global route's 500 worst
setup endpoints against the extraction of the routed top with the kit's rules, at SS with the
partition's slow view. The top's global-route stage holds no setup margin; its clock-tree stage holds
18 ps of hold margin, and its ECO 8 ps of hold and 15 ps of setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Estimates
     - Worst error
     - Mean
     - 95% within
     - Beyond 25 ps
     - Extracted setup
   * - top-final-1
     - the platform's layer values
     - +104.0 ps at ``u_punt.count[5]``
     - +11.0 ps
     - 32.3 ps
     - 101
     - +15.1 ps
   * - top-final-2
     - the kit's extraction rules, as in the partition
     - +63.3 ps at ``u_punt.g_lane[4].key[73]``
     - +5.5 ps
     - 16.9 ps
     - 8
     - +25.4 ps
   * - top-final-4, after the hold ECO
     - as top-final-2
     - -64.2 ps at ``key1_ready``
     - +3.9 ps
     - 23.4 ps
     - 16
     - +16.8 ps
   * - top-final-7, after the hold ECO
     - as top-final-2
     - -86.4 ps at ``res3_data[23]``
     - +3.9 ps
     - 45.5 ps
     - 53
     - -12.2 ps

   * - top-final-12, before its ECO, on the sign-off's extraction
     - as top-final-2
     - +64.7 ps at ``u_stats.group_hit[67]``
     - +17.8 ps
     - 41.3 ps
     - 93
     - +18.6 ps
   * - top-gate-9 (clock gates on the punt lanes), before its ECO, on the sign-off's extraction
     - as top-final-2
     - +73.3 ps at ``u_write_sched.command_rdata[25]``
     - +17.1 ps
     - 33.0 ps
     - 54
     - +21.3 ps
   * - top-floor-1 (four north rows), before its ECO, on the sign-off's extraction
     - as top-final-2
     - +136.0 ps at ``u_counters0.step_east[14]``
     - +17.7 ps
     - not recorded
     - 95
     - +50.1 ps
   * - top-final-13 (four north rows, a tenth of each layer held back at global route), before its
       ECO, on the sign-off's extraction
     - as top-final-2
     - +76.6 ps at ``u_punt.g_lane[4].g_event[64].word[0]``
     - +17.7 ps
     - 31.3 ps
     - 82
     - +43.1 ps
   * - top-trunk-1 (the clock H's nets on double spacing), before its ECO, on the sign-off's
       extraction
     - as top-final-2
     - +62.7 ps at ``u_punt.g_lane[4].g_event[64].word[0]``
     - +13.1 ps
     - 24.9 ps
     - 25
     - +53.3 ps
   * - top-final-15 (as top-trunk-1, and the tree builder's spacing on 53 nets in place of 130),
       before its ECO, on the sign-off's extraction
     - as top-final-2
     - +63.3 ps at ``u_punt.g_lane[3].g_event[16].word[9]``
     - +5.0 ps
     - 16.2 ps
     - 2
     - +39.0 ps

Each of the top's stages against the same extraction (``make top-stage-correlation``, which times the saved
placement and clock-tree databases of top-final-15 on their own estimates), setup at SS in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin held
     - Worst estimated setup
     - Mean error
     - 95% of endpoints within
     - Most optimistic error
     - Largest error
   * - Placement, ideal clock
     - 0
     - -111.1
     - +83.2
     - 180.0
     - -15.1 (``u_part3/wr_data[25]``)
     - +265.4
   * - Clock tree
     - 0
     - +15.5
     - +41.7
     - 91.6
     - -9.4 (``u_punt.g_half[1].drop_count[95]``)
     - +194.2
   * - Global route
     - 0
     - +43.0
     - +5.0
     - 16.2
     - -30.0 (``u_stats.group_hit[62]``)
     - +63.3

At placement the clocks are ideal while the partitions' views carry their own insertion delay, so paths out of the
partitions read about 250 ps worse there, and the placement's and the clock tree's estimates are pessimistic on
nearly every endpoint; a setup margin at either stage would only add repair that the later stages undo. The global
route's estimate is optimistic by at most 30.0 ps, at a hit-bit register of the statistics unit; the stage's worst
estimated slack, +43.0 ps, covers that error, so its repair had nothing left to mend with a margin of that size.
After routing the ECO holds 15 ps of setup on the sign-off's extraction (+39.0 ps before the ECO on top-final-15).
The same reasoning held on top-final-13 (most optimistic -34.5 ps at ``g_key[4].key_data_q[1]``, worst estimated
+46.3 ps).

The top misses the 25 ps limit. Taking the partition's estimates cut the worst error from 104.0 to
63.3 ps and the endpoints beyond 25 ps from 101 to 8. The eight left are the punt queue's lane key
registers and result ports in the east column, where the estimate is pessimistic by up to 63 ps; the
cause, the layers that the router gives the east band's long wires against the single per-layer
estimate, has not been traced further. After the ECO the worst error is its own hold buffers on the
ready and result ports, which global route never saw; that comparison is no measure of the estimate. On top-final-7
(``make own-checks``) the ECO's buffers on ``res3_data[23]`` put the flow's extraction 86.4 ps behind the global
route, and the flow's extraction there reads 40 ps or more slower than the sign-off's, whose slack check passes at
+32.8 ps on the same layout. From top-final-12 on, the ECO writes the routed top's endpoints on the sign-off's extraction before it changes
anything, and ``make top-correlation`` compares global route with those, so that the ECO's buffers no longer lead
the comparison. On top-final-12 the estimate is pessimistic by 17.8 ps on average. Its worst path runs through
``net9929``, which leaves the east column, goes down to the middle gap, up the east band on M7 and back, 171 um in all
with 135 um on M7. The estimate gives that net 39.7 fF and 3.5 kohm, the extraction 28.3 fF and 2.7 kohm, because
global route puts the short hops on M2 to M4 where the router takes M5 to M7. The per-layer values themselves agree:
a fit of the extracted capacitance of 10,557 routed nets against their length on each layer gives 0.178 fF/um on M7,
where the estimate takes 0.164 fF/um. The next step is the layer that global route gives such hops.

On top-gate-9 the two reports were split into the capture clock's part (the required time) and the launch clock's
and data path's part (the arrival). Over the 500 endpoints the required time comes 38.7 ps later on the extraction
than on global route's wires and the arrival 21.6 ps later, so the slack is 17.1 ps better. Over the 54 endpoints
beyond 25 ps the required time comes 41.4 ps later and the arrival only 6.0 ps later. The clock tree thus reaches the
top's registers about 40 ps later on the extraction, at launch and capture alike, and that part cancels on paths
between the top's registers; what is left is the data path, about 35 ps shorter on the extraction on those 54
paths, which is the pessimism of the long band wires above. The figure stands in signoff/pending as
``correlation_top``.

With four rows in the north strip in place of six, the top starts at 61.3% over its rows (top-floor-1),
and its global route, still holding back a quarter of every layer's tracks, left about 9,000 tracks
over and sent nets round them: the worst error rose to 136.0 ps. Global route now holds back a tenth
(``GRT_LAYER_ADJUSTMENT``), placement still a quarter, and top-final-13 left 168 tracks over; its worst
error is 76.6 ps with a mean of +17.7 ps. Timed again on a fresh global route of top-final-13, the 500
worst endpoints' error is the clock: the launching clock comes 20.0 ps later on the sign-off's
extraction and the capturing one 30.5 ps later, while the data paths agree to 1.5 ps on average. On
the flow's own extraction of the same routed top the mean error is +3.1 ps, the worst 49.4 ps, and 3
endpoints lie beyond 25 ps. The two extractions part on the upper nets of the region trees, which the
sign-off's reads 15 to 20% heavier (``clknet_0_core_clk_north``: 20.8 fF estimated, 22.1 fF on the
flow's extraction, 26.9 fF on the sign-off's), while over all nets the flow's extraction reads 6.6%
more. Taking the non-default rule off the top's clock nets (top-corr-5) cut the worst error to 51.1 ps
but left 215 endpoints beyond 25 ps and 36 ps less setup at global route. Holding long nets to the
upper layers (top-corr-1 and -2) did not route, and holding back more of the lower layers than of the
upper ones on every net (top-adjust-1) took the worst error to 161.6 ps. The runs are recorded in mfib routing, section
Starting utilization and the global route's reserve.

The clock H's own nets, built by hand ahead of the tree, had no spacing rule, while the tree builder
spaced its own upper nets. On the flow's saved global routes of top-final-13 the top's registers were
clocked 47.9 ps later on the sign-off's extraction than estimated (15.6 ps standard deviation), the
partitions' clock pins 26.2 ps later, and on a fresh global route the difference grew by 1 to 5 ps on
each of the H's nets. With those nets on a rule of double spacing (``flow/mfib/grt_pre.tcl``,
top-trunk-1) the registers' figure fell to 30.0 ps (9.5 ps) and the partitions' to 13.9 ps; the worst
error to 62.7 ps, with 25 endpoints beyond 25 ps. The tree builder's spacing on 53 nets (``-apply_ndr
half``) in place of the 130 that it spaced by default then left 2 endpoints beyond 25 ps and a mean of
+5.0 ps (top-final-15), for 14.3 ps less setup before the ECO. Nearly all of that gain is on the
output ports, whose routed data paths from the partitions' result pins extract slower and so nearer
to the estimate, while the ports' reference clock moved alike in both runs: the layout got slower
where the estimate was pessimistic, and the estimate is no better for it; why those 77 clock nets
change those routes was not traced. Twice the width on the H's nets as well cost 32 ps of setup (top-trunk-2). The two
extractions themselves, the flow's and the sign-off's, differ on one DEF read by both: the registers'
clock by 5.3 ps on average. The worst endpoint left, ``u_punt.g_lane[3].g_event[16].word[9]``, has one
data net that global route sends round at 21.2 fF against 10.4 fF extracted, and a capture clock in
the east column's gated region 20 ps later than its launch at ``u_part1``. Routing every net again
from scratch after the global route's repairs, to drop such detours, left 8 tracks over in place of
199 but took the worst error to 113.6 ps with 17 endpoints beyond 25 ps (top-trunk-5); it is not
kept. The runs are recorded in mfib routing, section Clock trunks on double spacing.

