mfib floorplan
==============

The four partitions stand in one column, stacked north to south in pipe order, with ``u_part0`` at
the north. ``u_part1`` and ``u_part3`` are placed in MX, so that the pins on the partitions' own
south edges (clock, reset, scan and the write pins) of ``u_part0`` and ``u_part1`` face each other
across one pair channel, and those of ``u_part2`` and ``u_part3`` across the other. The top's logic
sits in the regions that it serves, as the second revision of the top floorplan in the design plan
asks.

.. code-block:: text

      north strip: ring master, bridge, write scheduler; wire band below its rows
     +--+------------------------------------------------+----+------+
     |  | u_part0  (R0)                                  |    |      |
     |W |== pair channel: trunk | seg 3 | 2 | 1 | 0 | end| b  | east |
     |  | u_part1  (MX)                                  | a  | col. |
     |c |-- middle gap: H stops, reset units at the centre| n  | SRAM |
     |o | u_part2  (R0)                                  | d  | SRAM |
     |l |== pair channel: trunk | seg 3 | 2 | 1 | 0 | end|    |      |
     |  | u_part3  (MX)                                  |    |      |
     +--+------------------------------------------------+----+------+
      south: clocks and resets under the west column, partition chains under their pins,
      scan enable and the top's chains under the east column

The run is top-floorplan-8, on the RTL with the write trunk and the counters by lane pair, and on
views of the partition with its write pins on its own south edge near the west end (594.648 x
101.520 um).

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
     - Cells in rows at the start
   * - West column
     - 1.620 um, full height
     - valid-and-ready gates, key port buffers, the H's riser
     - 10.2%
   * - Pair channels
     - 3.51 um each: 11 rows, full width, and a wire band of 0.54 um
     - counters of their four pipes in four segments, write trunk at the west end, the counters'
       step, reset and return registers at the east end, the H's branch buffer
     - 63.0% and 62.9%
   * - Middle gap
     - 1.08 um, four rows only at the H's stops
     - H repeaters every 99 um, the split and the reset units at the clock x
     - 5.7%
   * - North strip
     - 7.29 um: 5 rows and a wire band of 5.94 um
     - ring master, bridge, write scheduler, ring port buffers
     - 49.0%
   * - East column
     - 28.080 um: a wire band of 8.64 um and 19.44 um of rows
     - hit bits, event FIFOs, punt queue and its memories, result port buffers
     - 65.3%

The die is 626.544 x 424.170 um, 1.477:1. Utilization over the top's rows is 59.9% at the start
(7,048 um2 of cells and port buffers in 11,767 um2 of rows), and 60.0% by the floorplan check on the
placed layout. Channels between the placed partitions are 3.77, 1.37 and 3.53 um.

Sizes
-----

The outline step sorts the netlist's standard cells by region: registers by their unit, a pair
channel's counters by segment, and logic with the registers that it feeds first. Logic that fans out
to several regions goes with what feeds it. Each flop counts at the size of its scan twin and each
port at the size of its buffer. A channel's rows and the north strip's cell rows take their cells
at a common fill, and the east column takes what is left of the rows that the whole top needs at
62%, so the common fill rises until the east column is no fuller than the rest. The west column
and the middle gap hold so little that the other regions start above 62%.

.. code-block:: text

   outline: top cells 7048 um2 (scan 804, port buffers 112): west 70, north 393, east 4357, pair channels 1112 and 1112
   outline: 194 nets into the trunks from the north need 27.6 um of M7 over the west ends
   outline: pair01 channel 3.51 um: rows 2.97 um for 1112 um2 of cells, 45 wires along it, band without rows 0.54 um
   outline: north strip 7.29 um: rows 1.35 um for 393 um2 of cells, 291 wires along it, band without rows 5.94 um
   outline: east column 28.080 um: band without rows 8.640 um, rows 19.440 um (floor 19.440)
   outline: core 624.384 x 422.010 um, rows 11767 um2, utilization 59.9%
   outline: die 626.544 x 424.170 um, 1.477:1

Over a partition the top has only M7, which is vertical, so every east-west wire runs in a channel
or a strip. Each channel and strip therefore gets a band without rows for the long wires that its
rows cannot carry. Long wires may take half of M4 and M6 over rows and 70% of M2, M4 and M6 in a
band. In a pair channel the long wires are counted across the fence plan, with each box's cells at
its middle, and come to 45, which the rows carry. The trunk's 143 wires to the partitions' write
pins, which stand 0.096 um apart within 14 um at the west end, are short and so not counted, but
they overflowed by up to 11 tracks a gcell there, so each pair channel keeps a band of at least
0.54 um. The north strip is a few rows over the whole
width, so its own nets run along it. A rough placement of its cells along the strip (each cell at
the mean of what it connects to, the order spread evenly) gives 291 nets across its busiest point,
and so its band of 5.94 um. The east column's wires past the memories are taken from the global
route of a placed top instead, because the event FIFOs of the lanes north and south of the memories
meet at the queue's write mux beside them. About 700 wires pass the memories there, against about
430 tracks over and beside them. With a band of 6.48 um along the partitions' east edge the column
still overflowed by 2,058 at the memories' height, and with 8.64 um by 194.

The memories stand one above the other at mid-height, mirrored so that their pins face east into
1.62 um of rows, next to the wire band. With their pins facing the partitions across a gap of 1.08
um, the 278 memory pin wires and the column's own vertical wires overflowed by 28,838 there.

Fences
------

Every region but the west column is fenced, because without fences the bridge, the statistics and
the punt queue spread across the die (-692 ps, in the placement record). In each pair channel the trunk register
covers the partitions' write pins at the west end, and the four counter segments follow, segment 0
to the east, each sized at the fill with equal gaps for the hop and scan port buffers. The hop from
one segment's middle to the next is 142 um or less. The counters' own step, reset and return
registers stand at the east end. No fence covers the clock x, where the H's branch buffer and the
partitions' clock, reset and scan enable pins are.

.. code-block:: text

   fences: pair01_trunk       295 cells in (2.9 311.0)-(37.8 314.0)
   fences: pair01_segment3   1620 cells in (42.5 311.0)-(171.1 314.0)
   fences: pair01_segment2   1650 cells in (175.9 311.0)-(294.1 314.0)
   fences: pair01_segment1   1670 cells in (310.5 311.0)-(442.8 314.0)
   fences: pair01_segment0   1700 cells in (447.6 311.0)-(581.9 314.0)
   fences: pair01_east_end     75 cells in (586.6 311.0)-(597.4 314.0)
   fences: north             2190 cells in (2.7 421.7)-(597.4 422.8)
   fences: reset               20 cells in (280.1 207.9)-(298.1 209.0) (302.1 207.9)-(320.1 209.0)
   fences: east             21500 cells in (606.0 1.1)-(624.4 423.1)

The north strip's top row is free of the fence for the ring port buffers and the repeaters of its
long wires. The east column's fence leaves a strip of 1.08 um along the die's edge for the result
port buffers. The reset synchronizers and pipeline stand at the die's centre, in the middle gap's
stop at the clock x, from where the partitions' reset pins are 100 um away and every unit's reset
register at most about 500 um.

Pins
----

Each key and result pin stands at the height of the partition pin that it feeds, so that its wire
crosses its column straight. A pipe's ready pin goes beside its valid pin, away from its data. The
130 ring pins spread over the middle third of the north edge. The partitions' 64 chain ports stand
on the south edge under the partitions' own scan pins and run up on M7, so they add no east-west
wire to the channels. Both clocks and both resets enter under the west column, and the scan enable
and the top's four chains under the east column. Pins on the west and east edges are on M4, on the
north and south edges on M5. After global placement each port's buffer is moved beside its pin,
because global placement had spread a lane's key buffers up to 30 um along the west column.

Clock H
-------

The H is built before the first global placement, all of ``BUFx16f_ASAP7_75t_L``. Three risers take
the clock up the west column from the south pin to the root at the middle gap's west end, which
drives the middle buffer and the root of the top's own registers. The middle buffer and two
repeaters, every 99 um, carry the crossbar to the split at the partitions' clock x, which sends
branches north and south on M7 to the branch buffers in the pair channels. The H's buffers and
nets are fixed and kept from repair.

.. list-table::
   :header-rows: 1

   * - Pin
     - Crossbar
     - Branch
     - Stub
     - After the root
   * - ``u_part0/core_clk``
     - 293.46 um
     - 104.96 um
     - 1.91 um
     - 400.32 um
   * - ``u_part1/core_clk``
     - 293.46 um
     - 104.96 um
     - 2.12 um
     - 400.53 um
   * - ``u_part2/core_clk``
     - 293.46 um
     - 105.07 um
     - 2.06 um
     - 400.59 um
   * - ``u_part3/core_clk``
     - 293.46 um
     - 105.07 um
     - 2.05 um
     - 400.57 um

Power grid
----------

M1 and M2 followpins run in the top's rows. M7 straps of 0.544 um in VDD and VSS pairs every 10.8 um
run over the whole core and drop to the rows wherever they cross them. Every stop of the middle gap
is long enough for one pair to cross it. Over each partition the M7 straps connect to its M6
straps, and over each memory M5 and M6 straps carry its M4 supply stripes up to M7. M8 and M9 straps
of 1.6 um every 21.6 um come down to M7. The memories' last M5 strap at their edge still gets no M4
via in places (PDN-0110).

Floorplan check
---------------

``make floorplan-check`` holds the placed top to its targets: aspect 1.45 to 1.55, utilization over
the top's rows within two points of 62%, each region at most 70% of its own rows at the start,
channels between partitions at most 12 um, pin sides and pipe order, the partitions in R0 and MX
and the memories in MY, and no wire above M7. On top-place-16 it passes.

.. code-block:: text

   FIGURE fill_west_pct 10.2 (69 um2 of cells in 684 um2 of rows, placed 13.5%)
   FIGURE fill_north_pct 48.9 (393 um2 of cells in 803 um2 of rows, placed 62.6%)
   FIGURE fill_east_pct 65.4 (4340 um2 of cells in 6641 um2 of rows, placed 74.9%)
   FIGURE fill_pair01_pct 62.8 (1108 um2 of cells in 1766 um2 of rows, placed 68.5%)
   FIGURE fill_pair23_pct 63.0 (1112 um2 of cells in 1766 um2 of rows, placed 68.2%)
   FIGURE fill_middle_pct 5.7 (4 um2 of cells in 78 um2 of rows, placed 22.9%)
   FIGURE start_utilization_pct 60.0 (7048 um2 of cells and port buffers in 11738 um2 of rows, 21 um2 of them no longer in the layout)
   FIGURE aspect 1.477
   FIGURE channel_u_part0_u_part1_um 3.77
   FIGURE channel_u_part1_u_part2_um 1.37
   FIGURE channel_u_part2_u_part3_um 3.53
   FLOORPLAN CHECK PASS

To see it fail, the placed DEF was copied with ``u_part1`` turned to R0 and the die made 20 um
taller:

.. code-block:: text

   sed -e 's/^\(    - u_part1 mfib_part + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
       -e 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/DIEAREA ( 0 0 ) ( \1 444170 ) ;/' \
       build/flow/mfib/placed.def > build/h_top/bad/placed.def
   env LEVEL=mfib DEF=build/h_top/bad/placed.def ... openroad -exit -no_init scripts/check_floorplan.tcl

   FIGURE aspect 1.411
   FAIL: die aspect 1.411 is outside 1.45 to 1.55
   FAIL: u_part1 is R0, not MX
   FLOORPLAN CHECK FAIL: 2 findings

How we got there
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die
     - Utilization
     - Fullest region
   * - top-floorplan-5
     - east column at 80% of its own rows
     - 666.1 x 384.2 um, 1.734:1
     - 61.9%
     - east, 80%
   * - top-floorplan-6
     - 594.5 um partition, west column from the write bus, east column at its own 62%
     - 630.1 x 412.3 um, 1.528:1
     - 45.6%
     - east, 62%
   * - top-floorplan-7
     - counters in the pair channels, trunk on M7, wire bands, reset at the centre
     - 624.4 x 423.1 um, 1.476:1
     - 60.0%
     - east, 65.5%
   * - top-floorplan-8
     - east band 8.64 um, pair channel bands 0.54 um
     - 626.5 x 424.2 um, 1.477:1
     - 59.9%
     - east, 65.3%

Utilization is two points short of 62%, at the edge of what the check allows, because the west column (682 um2) and the middle
gap's stops hold almost nothing, and the rows beside the memories (1.62 um) were added to clear
their pin wires. With 0.54 um there the top started at 61.8%, but placement missed setup by 35 ps
and the global route overflowed by 4,442 (top-place-12, in the placement record). Each region's
sizes are printed at every floorplan, so a change in the netlist shows at once.

Not checked
-----------

IR drop was not analysed. The wire bands are sized by estimate and by global routes of placed
layouts, and no layout has been routed in detail.
