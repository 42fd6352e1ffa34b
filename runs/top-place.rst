mfib placement
==============

The top is placed on top-floorplan-13, with the netlist top-synth-6 (reset registers by region, the
key stage in the west column, a write trunk of two stages and the punt queue in two arbitration
halves) and the partition's views with its write pins on its own south edge. Flops are swapped for
scan flops after the floorplan, the clock H is built before the first global placement and the
chains are stitched after it. Each port's buffer is then moved beside its pin. Repair fixes setup,
and then hold with a margin of 25 ps, at the slow corner. Timing is with clocks ideal, 5% derates
and 22 ps of setup uncertainty, wires estimated from the placement with the layer RC generated from
the kit, against the partitions' view of the same corner.

The kept run is top-place-25. Setup is met by 52.1 ps at SS in mode ``func`` and by 233.8 ps in
``shift``, and hold by 23.5 ps at SS. At FF, hold misses by 6.8 ps in both modes, at the punt
memories' write data pins. A global route of the placed top overflows by 15,196.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-16
     - top-place-25
   * - Netlist
     - top-synth-4, 37,730 cells
     - top-synth-6, 41,887 cells
   * - Die
     - 626.5 x 424.2 um, 1.477:1
     - 627.9 x 425.3 um, 1.476:1
   * - Utilization over the top's rows at the start
     - 59.9%
     - 61.3% (61.4% by the floorplan check)
   * - Worst setup, func, SS
     - -23.7 ps
     - 52.1 ps
   * - Negative total, func, SS
     - -0.13 ns
     - 0
   * - Worst hold, func, SS and FF
     - 17.9 ps and 1.6 ps
     - 23.5 ps and -6.8 ps
   * - Worst setup and hold, shift
     - 150.0 ps at SS, 1.6 ps at FF
     - 233.8 ps at SS, -6.8 ps at FF
   * - Global route overflow
     - 299
     - 15,196
   * - Standard cells after placement
     - 8,002 um2, 48,461 cells without taps
     - about 8,720 um2, 53,253 cells without taps

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - SS setup
     - Path at SS
     - FF hold
   * - Keys to the key stage
     - 283.5 ps
     - ``key0_valid`` to ``g_key[0].key_valid_q``
     - 5.5 ps
   * - Key stage to partitions
     - 204.8 ps
     - ``g_key[0].key_valid_q`` to ``u_part0/lane0_key_valid``
     - 108.8 ps
   * - Results
     - 134.0 ps
     - ``u_part1/lane0_res_valid`` to ``res3_valid``
     - 79.3 ps
   * - Events to the punt queue
     - 257.6 ps
     - ``u_part1/lane0_evt_match`` to ``u_punt.g_lane[3].entry[3]``
     - 55.4 ps
   * - Write trunk, bridge to trunk
     - 154.6 ps
     - ``u_write_sched.write_valid`` to ``u_trunk1.wr_target_first[2]``
     - 117.9 ps
   * - Write trunk, trunk to partitions
     - 52.1 ps
     - ``u_trunk1.wr_target[4]`` to ``u_part2/wr_target[4]``
     - 189.1 ps
   * - Counter read, inside the channels
     - 107.8 ps
     - ``u_counters0.g_segment[3].g_slot_lane.slot_lane[1]`` to ``u_counters0.g_segment[2].slot_data[17]``
     - 26.8 ps
   * - Statistics, inside
     - 91.4 ps
     - ``u_stats.address_q[0]`` to ``u_stats.group_hit[77]``
     - 34.7 ps
   * - Punt queue, inside
     - 82.7 ps
     - ``u_punt.count[2]`` to ``u_punt.count[8]``
     - -6.8 ps
   * - Partition reset
     - 210.4 ps
     - ``u_reset.part_reset[3]`` to ``u_part3/core_rst``
     - 188.9 ps
   * - Ring in
     - 2220.8 ps
     - ``ring_in_data[56]`` to ``u_ring_master.in_data[56]``
     - 8.0 ps
   * - Scan in and out, shift
     - 8185.4 and 8308.9 ps
     - ``scan_in[33]`` to ``g_key[7].key_data_q[73]``
     - 72.0 and 151.9 ps

The punt queue's write data meets with room (it missed by 23.7 ps in top-place-16): the select is
now registered and copied beside the bits that it steers, and no cell is pulled off the memories any
more (see below).

Causes and fixes
----------------

Utilization. Top-floorplan-8 sized the channels and the north strip at a fill that rose with the
east column, and the west column, the middle gap and the port strip stood nearly empty. Now the
channels follow their own boxes, the east column takes what is left of 62% of the rows, and the
rows north and south of the memories are cut back where it needs fewer. The west column had to grow
to 1.890 um for the key registers and the channels to 12 rows for the second trunk stage, and the
east column then stops at 70% of what its fence holds, so the top starts at 61.3%.

Cells over the memories. The east fence covered the memories, so global placement put cells on them
and legalizing moved them up to 157 um. The punt queue's FIFO paths read -62.3 ps at SS for it
(top-place-18). The fence now covers only the rows at the memories' pins.

Full fences. Repair joins a new buffer to the fence that it stands in only while the fence has
room. With the east fence's true area (74.5% at the start), buffers found none, and legalizing
took them up to 255 um to free rows, with -830.7 ps (top-place-19). Repair now lets a fence fill to
85% (and 95% for a buffer that serves its cells), and a buffer that stands off the rows within 20 um
of a fence, as over a memory or in the band, joins that fence. Legalizing moves no cell further than
158 um.

Key registers. The key stage's 776 scan flops (1.35 um wide) did not fit between the end caps of a
1.512 um west column and went into the channels (-1,007.6 ps, top-place-22). The column's floor is
now one scan flop and a port buffer.

Memory hold at FF. With the memory registers right beside the pins, the 50 ps hold of the write
data pins misses by 6.7 ps at FF. A hold margin of 25 ps at SS did not change it (top-place-25),
because those paths already have more than 25 ps at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup
     - Negative total
     - Overflow
   * - top-place-16
     - top-floorplan-8, top-synth-4
     - -23.7 ps
     - -0.13 ns
     - 299
   * - top-place-17
     - 62.0%, east band 3.46 um from a count with M5 over the memories
     - 38.6 ps (repair's own estimate)
     - 0
     - 8,618
   * - top-place-18
     - top-synth-5, reset stops and fences, band 7.51 um
     - -62.3 ps
     - -0.10 ns
     - 1,335
   * - top-place-19
     - east fence off the memories
     - -830.7 ps
     - -5.7 ns
     - 7,129
   * - top-place-20
     - fences fill to 85%, buffers off the rows join, narrower west column beside the northern pair
     - 25.1 ps
     - 0
     - 6,833
   * - top-place-21
     - west column full width again, 61.9%
     - 34.9 ps
     - 0
     - 1,888
   * - top-place-22
     - top-synth-6, west column 1.512 um, east band 3.51 um
     - -1,007.6 ps
     - -96.4 ns
     - 208,153
   * - top-place-23
     - west column 1.890 um, east limited by its fence
     - 2.8 ps
     - 0
     - 80,508
   * - top-place-24
     - east band at least 7.02 um
     - 50.8 ps
     - 0
     - 20,104
   * - top-place-25
     - 4.32 um of rows at the memories' pins, hold margin 25 ps
     - 52.1 ps
     - 0
     - 15,196

Top-place-17 is timed by repair's own estimate on the platform's RC, the others by the report. Three
more trials between top-place-19 and 20 dropped the port strip and joined the result port buffers
to the east fence, which left repair's buffers beside the band no free rows nearer than 430 to 650 um.

What still misses
-----------------

Hold at FF misses by 6.8 ps on the punt memories' write data pins (``u_punt.ram_data[*]`` to
``wd_in``), in both modes. Repair at placement works at SS only. It needs hold repair at FF, or a
delay cell on those 128 pins.

The global route overflows by 15,196, against 299 on the previous netlist. The tightest gcell is at
(3.4, 218.9) um, 182% of what detailed routing can fill, beside the middle gap's west stop, where
the west column carries the key stage's wires and the trunk inputs come down. Most of the rest is
vertical in the rows at the memories' pins, where the queue's registers and the halves' streams
meet.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              701944        177847           25.34%             4 /  0 / 119
   M3              853833        327352           38.34%             0 /  6 / 5198
   M4              692445        242661           35.04%             3 /  0 / 107
   M5              666328        246285           36.96%             0 /  5 / 3535
   M6              483099        172726           35.75%             3 /  0 / 2516
   M7             4268605        241813            5.66%             0 /  4 / 3721

The east band is held at 7.02 um because the count of wires along the column leaves out the column's
own nets. The reports read the layer RC generated from the kit, while placement's repair uses the
platform's, and the two disagree by 63 ps on top-place-18's worst path.

Not done
--------

The top's own clock tree is not built on this placement, so hold is with ideal clocks. The layout
was not routed in detail, and IR drop was not analysed. The early sign-off run on this placement
passes its five checks (lock, placement, exceptions, constrained, sdc).

Trial top-place-27
------------------

With the partition's margin obstructions left out of its abstract, the top floors and places again on the
partition of part-final-25 (top-place-26: setup +48.3 ps at SS, overflow 8,796). A trial with the east band at
8.64 um instead of 7.02 um (top-place-27, die 629.808 x 425.250 um) gave setup +46.4 ps and an overflow of 9,898,
so the band is not what limits the east column. The overflow stands in the rows beside the punt memories' pins and
in the west column beside the middle gap's west stop, and is the next floorplan work.
