mfib floorplan
==============

The four partitions stand in one column, stacked north to south in pipe order, with ``u_part0`` at
the north. ``u_part1`` and ``u_part3`` are placed in MX, so that the pins on the partitions' own
south edges (clock, reset, scan and the write pins) of ``u_part0`` and ``u_part1`` face each other
across one pair channel, and those of ``u_part2`` and ``u_part3`` across the other. The top's logic
sits in the regions that it serves, and every register of the core reset stands in the region that
it resets.

.. code-block:: text

      north strip: ring master, bridge, write scheduler; wire band below its rows
     +--+------------------------------------------------+----+--------+
     |  | u_part0  (R0)                                  |    |        |
     |W |== pair channel: trunk | seg 3 | 2 | 1 | 0 | end| b  | east   |
     |  | u_part1  (MX)                                  | a  | punt N |
     |c |-- middle gap: H stops, reset stops, centre --  | n  | SRAMs  |
     |o | u_part2  (R0)                                  | d  | punt S |
     |l |== pair channel: trunk | seg 3 | 2 | 1 | 0 | end|    |        |
     |  | u_part3  (MX)                                  |    |        |
     +--+------------------------------------------------+----+--------+

The kept run is top-floorplan-13, on the netlist top-synth-6 (reset registers by region, the key
stage in the west column, a write trunk of two stages and the punt queue in two arbitration
halves) and on views of the partition with its write pins on its own south edge (594.648 x 101.520
um).

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
     - Cells in rows at the start
   * - West column
     - 1.890 um, full height
     - key registers, key port buffers, the H's risers
     - 48.4%
   * - Pair channels
     - 3.24 um of rows (12) and a wire band of 0.54 um
     - write trunk at the west end, counters of four pipes in four segments, the counters' own
       registers at the east end, the first reset stage at the clock x
     - 59.8% and 59.9%
   * - Middle gap
     - 1.08 um, four rows only at nine stops
     - H stops, the two reset stops, the synchronizers at the centre
     - 1.8%
   * - North strip
     - 5 rows (one kept free) and a wire band of 6.21 um
     - ring master, bridge, write scheduler, ring port buffers
     - 49.2%
   * - East column
     - 29.160 um: a wire band of 7.02 um and 22.14 um of rows, which start 2.92 um further east
       north and south of the memories
     - statistics, lane event FIFOs, the punt queue's halves at the ends of the memory stack, the
       queue beside the memories' pins, result port buffers
     - 66.8%

The die is 627.864 x 425.250 um, 1.476:1. Utilization over the top's rows is 61.3% at the start
(7,669 um2 of cells and port buffers in 12,512 um2 of rows), and 61.4% by the floorplan check on
the placed layout. Channels between the placed partitions are 4.06, 1.32 and 3.82 um.

Sizes
-----

The outline step sorts the netlist's standard cells by region and fence group, as before, and
counts each flop at the size of its scan twin and each port at the size of its buffer. Each group
also keeps room for its own clock tree (TR-4): 0.009 um2 a register (a leaf buffer of about 0.22 um2
for every 25 registers) and 2.5 um2 for its driver and delay chain. The room counts in the rows but
not as cells, so utilization stays cells over rows.

.. code-block:: text

   outline: top cells 7669 um2 (scan 913, port buffers 112): west 387, north 395, east 4579, pair channels 1152 and 1153
   outline: pair01 channel 3.78 um: rows 3.24 um for 1152 um2 of cells, 48 wires along it, band without rows 0.54 um
   outline: pair01 fences, gaps 9.5 um: trunk 0.1-57.8 east_end 583.6-594.6 segment3 67.3-181.5 segment2 191.0-318.6 segment1 328.1-445.7 segment0 455.2-574.1
   outline: north strip 7.56 um: rows 1.35 um for 395 um2 of cells, 299 wires along it, band without rows 6.21 um
   outline: east column 29.160 um: 346 wires along it at y 230.1, band without rows 7.020 um and 2.916 um more beside the rows north and south of the memories, rows 22.140 um (floor 22.140)
   outline: west column 1.890 um (floor 1.890), middle gap 1.08 um with 9 stops of 13.01 um, the west one 57.78 um
   outline: fill east       4579 um2 of cells in    6852 um2 of rows,  66.8%, clock tree room   73 um2
   outline: core 625.704 x 423.090 um, rows 12512 um2, utilization 61.3%

Pair channels are sized from their boxes (TF-8). The trunk and the east end boxes are laid at a
density of 0.5 and the segments at 70% at most, each with its tree room, and the clock stretch of 12
um at the clock x is added to the segment that crosses it. A channel takes the fewest rows in which
these fit with gaps of at least 2 um, and the outline step stops with an error if that takes more
than 12 um. The channel's fill then follows from its own cells (about 60%), not from the east
column. The trunk box grew to 57.8 um with the second trunk stage, and 11 rows no longer fit.

The north strip's cell rows take its cells at 62% to the nearest row, as long as they stay under
70%, because one row over the whole width is about 1.3% of the top's rows. One more row is kept free
for repeaters, the ring port buffers and the strip's tree.

The west column is at least 1.890 um, so that a key register's scan flop (1.35 um) and a port
buffer fit between the end caps of one row. At 1.512 um, which its area alone asked for, no scan
flop fitted, and the 776 key registers were legalized into the channels (top-place-22).

The east column takes what is left of the rows that the whole top needs at 62%, as long as its
cells stay under 70% of what its fence holds (its rows less the tree room and the port strip of
0.54 um at the die's edge). Its rows are at least as wide as the memories, their halos and 4.32 um
of rows at their pins over the memories' height. Where fewer rows are needed, the rows north and
south of the memories start further east and the band is wider there. Here the east limit binds,
which is why the top starts at 61.3% and not 62%.

The middle gap keeps rows at the H's stops, which now continue east of the clock x to the
partitions' east edge (TR-3, at 396, 496 and 588 um from the partitions' west edge), at two reset
stops 150 um either side of the centre, and at its west stop, which now reaches the east end of
the trunk boxes (57.8 um) so that the southern trunk's inputs can get a repeater half-way (TF-7).

Each channel and strip gets a band without rows for the long wires that its rows cannot carry,
counted as before. For the east column the count now runs at every height: the punt queue's halves
stand at the middle of their boxes, each lane's event registers at the mean height of that lane's
event pins, the column's logic at the mean of the registers and pins around it, and the memories,
partitions' pins and other regions where they are. The band takes what the tracks over the rows, or
over the memories on M7 and beside them, leave. The count asks for 3.51 um, but it leaves out the
column's own nets between its cells, and with 3.51 um the global route overflowed by 80,508 over the
whole column (top-place-23). The band is therefore at least 7.02 um, which routed with 1,888 on the
previous netlist (top-place-21).

Fences
------

.. code-block:: text

   fences: pair01_trunk       485 cells in (3.1 311.3)-(60.7 314.6)
   fences: pair01_segment2   1631 cells in (194.0 311.3)-(294.3 314.6) (306.3 311.3)-(321.6 314.6)
   fences: pair01_reset         6 cells in (294.3 311.3)-(298.8 314.6)
   fences: reset                6 cells in (280.3 208.2)-(298.3 209.3) (302.3 208.2)-(320.3 209.3)
   fences: reset_west           1 cells in (143.8 208.2)-(156.8 209.3)
   fences: reset_east           1 cells in (443.8 208.2)-(456.8 209.3)
   fences: west_stop            7 cells in (47.7 208.2)-(60.8 209.3)
   fences: punt_north        1481 cells in (607.6 256.0)-(626.2 277.9)
   fences: punt_south        1477 cells in (607.6 147.7)-(626.2 169.6)
   fences: east             20887 cells in (607.6 1.1)-(626.2 147.7) (622.5 169.6)-(626.2 256.0) (607.6 277.9)-(626.2 424.2)

The core reset's synchronizers stay at the centre. Its first stage stands 100 to 150 um out: the
partitions' reset registers and each channel's hop in the clock stretch of the pair channels, west
of the branch buffer and beside the partitions' reset pins (``pair01_reset``, ``pair23_reset``),
and ``west_hop`` and ``east_hop`` in the reset stops (``reset_west``, ``reset_east``). The west
column's stages (``west_column_hop``, ``west_column_pad``, ``keys_hold``) stand at the east end of
the west stop, about 100 um from both trunk stages. Every later stage already falls into its region
by its unit. The punt queue's halves (``u_punt.g_half[0]`` and ``[1]``) take the rows next to the
north and south ends of the memory stack, each at 62% of its box.

Beside the memories the east fence covers only the rows at their pins. With the fence over the
memories, global placement put cells on them and legalizing moved those up to 157 um, which is
what the punt queue's worst paths of top-place-16 and top-place-18 were.

Cells that are added later join the fence that they stand in: ``mfib_join_fences`` in
``groups.tcl`` does this for the region trees' buffers, and the placement's repair step for its own.

Pins and power grid
-------------------

Pins and the power grid are as on top-floorplan-8. Every stop of the middle gap, the reset stops
included, is long enough for one pair of M7 straps to cross it.

Floorplan check
---------------

``make floorplan-check`` holds the placed top to its targets as before, and now also prints every
fence's fill at the start and once placed, failing a fence that starts above ``FENCE_JOIN_LIMIT``,
and every band's distance to the nearest stop of the H (its placed buffers and the unfenced pieces of
the middle gap), failing one beyond 150 um, and each region driver's distance to its band where the
layout has one. On top-place-25 it passes.

.. code-block:: text

   FIGURE fill_west_pct 48.2 (386 um2 of cells in 800 um2 of rows, placed 51.7%)
   FIGURE fill_east_pct 66.8 (4558 um2 of cells in 6823 um2 of rows, placed 76.9%)
   FIGURE fill_pair01_pct 59.6 (1148 um2 of cells in 1927 um2 of rows, placed 65.3%)
   FIGURE start_utilization_pct 61.4 (7669 um2 of cells and port buffers in 12482 um2 of rows, 22 um2 of them no longer in the layout)
   FIGURE fence_east_pct 69.3 (4017 um2 of cells in 5795 um2, placed 79.0%)
   FIGURE fence_punt_north_pct 62.5 (256 um2 of cells in 410 um2, placed 76.7%)
   FIGURE clock_stop_east_um 31.4 (gap_591)
   FIGURE clock_stop_north_um 109.8 (clock_h_north)
   FIGURE aspect 1.476
   FLOORPLAN CHECK PASS

To see it fail, the placed DEF was copied without the middle gap's rows east of x = 310 um and with
``pair23_segment1``'s box cut to x = 380 um:

.. code-block:: text

   awk '/^ROW/ && $5>=207900 && $5<=208710 && $4>310000 && $4<600000 {next} {print}' placed.def |
     sed -E 's/^(    - pair23_segment1 \( [0-9]+ [0-9]+ \) \( )[0-9]+( [0-9]+ \))/\1380000\2/' > bad/placed.def

   FAIL: fence pair23_segment1 starts at 139.5%, over the 85% up to which repair's buffers join it
   FAIL: band pair01_east_end is 285.3 um from the nearest stop of the H, over 150 um
   FAIL: band east is 306.8 um from the nearest stop of the H, over 150 um
   FLOORPLAN CHECK FAIL: 6 findings

How we got there
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Die
     - Utilization
     - Fullest region
   * - top-floorplan-8
     - top-synth-4
     - east band 8.64 um, pair channel bands 0.54 um
     - 626.5 x 424.2 um, 1.477:1
     - 59.9%
     - east, 65.3%
   * - top-floorplan-9
     - top-synth-4
     - channels from their boxes, tree room, east column from what is left, west column 1.404 um,
       east band from a count with M5 over the memories (3.46 um)
     - 621.1 x 424.2 um, 1.464:1
     - 62.0%
     - east, 69.3%
   * - top-floorplan-11
     - top-synth-5
     - reset stops and fences, east fence off the memories, 2.70 um of rows at their pins
     - 625.8 x 424.7 um, 1.474:1
     - 61.9%
     - east, 69.1%
   * - top-floorplan-13
     - top-synth-6
     - punt halves, west column 1.890 um, east limited by what its fence holds, east band at least
       7.02 um, 4.32 um of rows at the memories' pins
     - 627.9 x 425.3 um, 1.476:1
     - 61.3%
     - east, 66.8%

On the reset netlist the top reached 62% with the east column at 69%. On top-synth-6 the west
column needs 800 um2 of rows for the key registers and the channels a twelfth row for the second
trunk stage, and the east column stops at 66.8% of its rows (70% of its fence), so 0.7 points are
missing. With the east fence at 74.5% of what it holds (top-place-19), repair's buffers found no
room in it, and legalizing moved them up to 255 um.

Not checked
-----------

IR drop was not analysed. The east band is held at a floor taken from a placed global route,
because the count of wires along the column does not cover the column's own nets. No layout has
been routed in detail.
