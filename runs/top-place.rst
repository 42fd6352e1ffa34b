mfib placement
==============

The top is placed on the 594 um partition's floorplan (top-floorplan-6), against the routed
partition's slow view, with the statistics and punt queue reading in stages (top-synth-3). The
counters and their group registers are fenced in four boxes at the south end of the east column,
one for each group of eight counters. Flops are swapped for scan flops after the floorplan, the
clock H is built before the first global placement and the chains are stitched after it, as before.
Timing is at SS with 5% derates and 22 ps of uncertainty, clocks ideal, wires estimated from the
placement.

The worst setup slack is now -310.8 ps against the target of -37 ps, with -14.7 ns in all. The
register reads from the bridge no longer cross the die in one cycle, and the scan ports are timed in
mode ``shift`` only.

.. list-table::
   :header-rows: 1

   * - Interface
     - top-place-5
     - top-place-10
     - Path in top-place-10
   * - Keys to partitions
     - 53.9 ps
     - -35.6 ps
     - ``key7_valid`` to ``u_part3/lane0_key_valid``
   * - Results
     - 109.9 ps
     - -23.2 ps
     - ``u_part3/lane0_res_data[26]`` to ``res7_data[26]``
   * - Events
     - 181.1 ps
     - -201.6 ps
     - ``u_part3/lane0_evt_key[40]`` to ``u_punt.key_q[712]``
   * - Table writes
     - 11.0 ps
     - 58.1 ps
     - ``u_bridge.command_data[73]`` to ``u_part0/wr_data[73]``
   * - Partition reset
     - 184.3 ps
     - 41.7 ps
     - ``u_reset.part_reset[1]`` to ``u_part1/core_rst``
   * - Bridge to statistics
     - -582.3 ps
     - -255.3 ps
     - ``u_bridge.command_address[3]`` to ``u_stats.address_q[3]``
   * - Bridge to punt queue
     - -95.5 ps
     - -26.7 ps
     - ``u_bridge.command_address[9]`` to ``u_punt.count_read``
   * - Inside the statistics
     - -517.1 ps
     - -119.2 ps
     - ``u_stats.address_q[1]`` to ``u_stats.group_count[48]``
   * - Inside the punt queue
     - -74.8 ps
     - -310.8 ps
     - ``u_punt.ram_data[122]`` to ``u_punt.u_ram_high.u_macro/wd_in[58]``
   * - Scan in, func
     - -688.8 ps
     - not timed
     -
   * - Scan out, func
     - -410.0 ps
     - not timed
     -

In mode ``shift`` (10 ns) the scan inputs meet with 7,741.5 ps to spare (``scan_in[32]`` to
``u_reset.u_ring_sync.meta``) and the outputs with 8,134.5 ps (``u_ring_master.out_data[51]`` to
``scan_out[32]``). Chain 32's ports are now timed on ``ring_clk``. The only miss in ``shift`` is the
core reset into its synchronizer, -34.8 ps, against the same bound of one core cycle as in ``func``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-5
     - top-place-10
   * - Die
     - 666.1 x 384.2 um, 1.734:1
     - 630.1 x 412.3 um, 1.528:1
   * - Utilization at the floorplan
     - 61.9%
     - 45.6% (east column 62% of its own area)
   * - Worst setup, func
     - -688.8 ps
     - -310.8 ps
   * - Negative total, func
     - -38.1 ns
     - -14.7 ns
   * - Worst hold, ideal clocks
     - 20.3 ps
     - 49.1 ps
   * - Global route overflow
     - 200,401
     - 228,150

Changes
-------

The statistics register each read and its decoded address on arrival. At the next edge four group
registers, each beside its eight counters, take the addressed counter with its pending carries, or
the addressed hit word. That edge is the snapshot edge and also the edge at which a HIT read clears
its word, so a set in that cycle still wins. The edge after it picks one group across the column.
The counters now carry every 8 bits instead of every 16, and a low-half read folds the seven pending
carries in over eight cycles before ``done``. A read is answered 12 core cycles after its request
for a low half, 3 for a HIT word and 2 for a high half, far inside the 24 ring cycles allowed. The
punt queue registers its request, ``PUNT_POP`` and the decoded address, and answers one cycle later
than before.

In mode ``func`` the scan inputs, the scan outputs and the scan input of every scan flop at the top
are false paths, because ``scan_en`` is held low. Mode ``shift`` times the ports at 10 ns, chain 32
against ``ring_clk``.

The west column is sized from the write bus that it carries (top-floorplan-6) and is 5.8 um wide.
The testbench ran every test with the new RTL and with the RTL before the change, and the same four
tests fail in both at the same checks (``writes``, ``core_reset``, ``ring_reset`` and ``punt``).
``routes``, ``idle``, ``both_resets`` and ``workload`` end with BENCH PASS.

Without fences (top-place-9) the counters packed at the south end of the east column, near the core
reset and scan ports, and the top segments of counters 4 and 8 to 11 spread along the pair channels
and the north strip, 150 to 600 um from their lower segments. The counters then missed by 675.5 ps.
With the four fences they meet. A single fence over the whole east column (top-place-9a) kept every
other cell out of it, so the results' and events' buffers stood outside and the worst slack fell to
-4,577 ps.

The fences cost routing. The overflow rose from 147,215 without them to 228,150, with the tightest
spot at (524.4, 379.6) um, 381% of capacity, over ``u_part0`` under the north strip. Without fences
the tightest spot was the partitions' east edge at (598.5, 248.5) um, 356%. The west column is no
longer the worst place.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              429262        255950           59.63%             7 /  0 / 55446
   M3              531223        343688           64.70%             0 /  6 / 19102
   M4              422141        277382           65.71%             7 /  0 / 51607
   M5              406123        284176           69.97%             0 /  5 / 24909
   M6              325500        212387           65.25%             5 /  0 / 52576
   M7             4056446        445941           10.99%             0 /  5 / 24510
   Total          6170695       1819524           29.49%            19 / 16 / 228150

What still misses
-----------------

The punt queue's write data reaches the memories from registers that the fences pushed north, and
the statistics' request register now sits with the counters at the south end, far from the bridge.
The key and result ports miss by 24 to 36 ps, and the core reset synchronizer's input by 34.8 ps.
The standard-cell area after repair was not
read off, and the layout was not routed.

The first floorplan
-------------------

Run 5 was placed on the 62% floorplan (top-floorplan-5) against the routed partition's slow view.
Flops are swapped for scan flops after the floorplan. The clock H is built before the first global
placement, and the four chains are stitched after it: the 531 ring-clock flops in chain 32 and the
core-clock flops in chains 33 to 35 of 3,049 each, along a serpentine of 5 um bands, the east column
apart from the rest. No chain ends on a synchronizer's first stage. Setup repair runs once after
the electrical repair. Timing is at SS with 5% derates and 22 ps of uncertainty, clocks ideal,
wires estimated from the placement.

The placement misses the target by far: the worst setup slack is -688.8 ps against -37 ps, with
-38.1 ns in all. The partitions' own interfaces meet. What misses is the top's internal logic in
the east column, the register reads from the bridge, and the scan ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Worst slack
     - Path
   * - Keys to partitions
     - 53.9 ps
     - ``key5_valid`` to ``u_part2/lane1_key_valid``
   * - Key ready
     - 90.2 ps
     - ``u_write_sched.key_ready[5]`` to ``key5_ready``
   * - Results
     - 109.9 ps
     - ``u_part1/lane1_res_data[0]`` to ``res2_data[0]``
   * - Events
     - 181.1 ps
     - ``u_part0/lane0_evt_key[27]`` to ``u_punt.key_q[27]``
   * - Table writes
     - 11.0 ps
     - ``u_bridge.command_data[53]`` to ``u_part3/wr_data[53]``
   * - Partition reset
     - 184.3 ps
     - ``u_reset.part_reset[2]`` to ``u_part2/core_rst``
   * - Bridge to statistics
     - -582.3 ps
     - ``u_bridge.command_address[1]`` to ``u_stats.pick[56]``
   * - Bridge to punt queue
     - -95.5 ps
     - ``u_bridge.command_address[4]`` to ``u_punt.ram_data[57]``
   * - Inside the statistics
     - -517.1 ps
     - ``u_stats.g_counter[29].count[50]`` to ``count[63]``
   * - Inside the punt queue
     - -74.8 ps
     - ``u_punt.g_fifo[7].fill[0]`` to ``u_punt.ram_data[57]``
   * - Scan in
     - -688.8 ps
     - ``scan_in[0]`` to ``u_part0/scan_in[0]``
   * - Scan out
     - -410.0 ps
     - ``u_part0/scan_out[0]`` to ``scan_out[0]``

Without the scan ports the worst slack is -582.3 ps (-21.4 ns in all), and without the reads from
the bridge's command register as well it is -517.1 ps (-12.2 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without taps
     - 47,647 (9,678 scan flops, 14.0% SLVT)
   * - Taps
     - 6,521
   * - Standard-cell area
     - 7,628 um2, 76.0% of the free core area (61.9% at the floorplan)
   * - Worst hold, ideal clocks
     - 20.3 ps
   * - Run time, floorplan to detailed placement
     - about 3 minutes on 8 threads

Causes
------

The statistics read a 64-bit counter in one cycle: ``command_address`` selects one of 32 counters,
and ``pick`` loads the result at the next edge. The command register sits in the bridge, the
counters fill a column 382 um tall, and the path crosses both. The punt queue's register reads have
the same shape on a smaller mux. No placement gives these a cycle. Registering the request and
address inside each unit, and splitting the counter mux into a stage beside the counters and a
stage across them, would give each hop its own cycle. The bridge already waits for ``done``.

The counters themselves are 16-bit segments and met the clock in synthesis. They miss here because
their cells are spread out. The east column starts at 80% of its own area and the cells grow by
23% in repair, so the column overflows into the pair channels and the north strip, which run the
whole width of the die. In the path below a 16-bit increment spends 145 to 168 ps on single wires.

.. code-block:: text

     67.1   67.1 ^ u_stats.g_counter[29].count[50]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
    138.1  205.3 ^ rebuffer7527/Y (BUFx2_ASAP7_75t_L)
     ...
    145.3  713.9 ^ rebuffer20393/Y (BUFx6f_ASAP7_75t_SL)
    168.2  882.1 v remap30903/Y (NOR2x1_ASAP7_75t_SL)
     ...
    124.7 1208.1 v remap30469/Y (AO32x1_ASAP7_75t_SL)
           -517.1   slack (VIOLATED)

The scan ports are timed in mode ``func`` against ``core_clk`` with 370 ps outside, like the key
ports. All 72 chain ports enter under the east column, up to 600 um from the partitions' scan pins
in the pair channels. Chain 32 holds ring-clock flops, so its ports are also held to the crossing
bound of one core cycle. Both are constraint questions as much as placement ones.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup
     - Negative total
     - Cell area
   * - top-place-1
     - north-west corner fenced for the ring master, bridge and write scheduler
     - failed
     -
     -
   * - top-place-2
     - no fence, chains in two halves of each stripe
     - -764.1 ps
     - -125.0 ns
     - 8,039 um2
   * - top-place-3
     - chains along 5 um bands
     - -692.2 ps
     - -157.2 ns
     - 7,784 um2
   * - top-place-4
     - as 2, east column sized for its own cells at 62% (51.1% overall)
     - -474.6 ps
     - -44.7 ns
     -
   * - top-place-5
     - as 3, routed partition's views
     - -688.8 ps
     - -38.1 ns
     - 7,628 um2
   * - top-place-6
     - as 5, placement density 0.85
     - -829.5 ps
     - -138.3 ns
     - 7,759 um2
   * - top-place-7
     - as 5, east column sized for its own cells at 62% (51.0% overall)
     - -763.9 ps
     - -96.4 ns
     -
   * - top-place-8
     - as 5, west column 5.4 um, so the east column at 101% of its own area
     - -1201.3 ps
     - -550.9 ns
     -
   * - top-place-9
     - 594 um partition, staged reads, west column from routing, east column at 62% of its own area
     - -675.5 ps
     - -20.9 ns
     -
   * - top-place-9a
     - as 9, one fence for the east region over the whole east column
     - -4577.2 ps
     - -1682.5 ns
     -
   * - top-place-10
     - as 9, a fence for each group of eight counters
     - -310.8 ps
     - -14.7 ns
     -

Runs 1 to 4 used the placed partition's views. In run 1 detailed placement was 958 sites short,
although the fenced strip was sized for its own cells at 62%. With the fence gone the ring master
drifts south down the west column, and the bridge's command registers spread over most of the die,
pulled between the write bus at the west edge and the read muxes in the east column.

Giving the east column room for its own cells (runs 4 and 7) made the statistics and the reads
meet or nearly meet (-9.5 ps and -23.1 ps in run 7), but moved the bridge and the key gating away
from the west edge, and the table writes then missed by 285 ps. Run 5 is kept as the result.

Routing
-------

A global route of the placed layout on M2 to M7 ended with heavy overflow. M7 over the partitions
carried 13% of its capacity, and the horizontal layers of the narrow regions ran out first.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              307496        223107           72.56%             6 /  0 / 47608
   M4              312558        241641           77.31%             5 /  0 / 44306
   M6              248705        196024           78.82%             5 /  0 / 46248
   M7             3997741        537108           13.44%             0 /  6 / 26588
   Total          5577598       1655249           29.68%            16 / 22 / 200401

The most crowded cells lie at the west edge of the partitions (x 3.4 um, 639% of capacity), where
each partition takes about 340 pins on M4 from a column 1.62 um wide. Run 7 showed the same spot at
824%. Widening the west column to 5.4 um within the 62% (run 8) starved the east column, and the
overflow tripled (734,364 in all, with the worst spot beside the memories). Pin access at the
partitions' west edge needs a look of its own before routing, and the column's width has to come
from its routing rather than from its cells.

Not done
--------

The clock trees are not built, so the top's registers are not yet balanced to the partitions' mean
insertion delay, and hold is with ideal clocks. Mode ``shift`` was not timed on run 5. The early sign-off run
was not made, because the configuration's design file does not exist yet. IR drop was not analysed.
