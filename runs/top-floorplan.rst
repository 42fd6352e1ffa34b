mfib floorplan
==============

The four partitions stand in one column, stacked north to south in pipe order, with ``u_part0`` at
the north. ``u_part1`` and ``u_part3`` are placed in MX, so that the clock, reset and scan pins of
``u_part0`` and ``u_part1`` face each other across one pair channel, and those of ``u_part2`` and
``u_part3`` across the other. Between ``u_part1`` and ``u_part2`` there are no pins, and a gap of two
rows without cells carries the crossbar of the clock H. The top's own logic sits in a west column,
an east column that also holds the two punt memories, and a north strip.

.. code-block:: text

      north strip: ring pins, ring master, bridge, write scheduler
     +--+------------------------------------------------+------+
     |  | u_part0  (R0)                                  | east |
     |W |======== pair channel: clock pins of 0 and 1 ===| col. |
     |  | u_part1  (MX)                                  |      |
     |c |-------- middle gap, no rows -------------------| SRAM |
     |o | u_part2  (R0)                                  | SRAM |
     |l |======== pair channel: clock pins of 2 and 3 ===|      |
     |  | u_part3  (MX)                                  |      |
     +--+------------------------------------------------+------+
      south: clocks and ring reset under the west column, core reset and scan under the east

Sizes
-----

The outline step reads the partition and memory sizes from the netlist's masters and sorts the
top's standard cells by the region that they serve: registers by their unit, and logic with the
first registers or memory that it feeds. Each flop is counted at the size of its scan twin. The free
area is the cells' area over 62%. The pair channels are four rows each, the fewest that keep their
rows between two blocks, and count as free area. The middle gap has no rows and counts with the
partitions. The north strip and the east column take what their own cells need at 62%, and at
least their floors. The west column takes the larger of its cells' need and its routing's.

.. code-block:: text

   outline: partition mfib_part 594.486 x 101.520 um, memory fakeram_256x64 16.720 x 42.000 um with halo 0.54
   outline: top cells 6519 um2 (scan 744): east 6076, north 434, west 9
   outline: 337 partition pins on the west edge, 142 nets shared down the west column, 5.832 um of vertical tracks at 50%
   outline: north strip 1.35 um (floor 1.08), west column 5.832 um (floor 1.620), east column 27.648 um (floor 18.900)
   outline: own cells over own free area: north 54%, west 0%, east 62%, pair channels 0%
   outline: core 627.966 x 410.130 um, free 14284 um2, utilization 45.6%
   outline: die 630.126 x 412.290 um, 1.528:1 (3:2 is 1.500:1; at this width it needs a die 420.1 um tall)

The west column is sized from its routing. Each partition has 337 pins on its west edge, 194 of
them keys that cross the column from the die edge, and 142 nets of the write bus that join all four
partitions and run the column's full height. Those 142 nets get the vertical tracks of M3, M5 and
M7 (48.6 + 15.6 tracks per um) at a usage of 50%, which is 4.42 um, plus the 1.41 um of the M7
strap pair that stands in the column. The east column is sized for its own cells at 62%, and the
north strip likewise.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - West column
     - 5.832 um wide, full height
     - clock roots, key gating, port buffers, the write bus
   * - East column
     - 27.648 um wide, full height
     - statistics, punt queue, both memories at mid-height
   * - North strip
     - 1.35 um (5 rows) over the partitions
     - ring master, bridge, write scheduler
   * - Pair channels
     - 1.08 um (4 rows) each
     - clock H branch buffers, partition pins on that side
   * - Middle gap
     - 0.54 um, no rows
     - clock H crossbar
   * - Partitions
     - 594.486 x 101.520 um, from x 6.912
     - four high, pair channels and middle gap as before

The die is 630.1 x 412.3 um, 1.528:1, close to 3:2. Utilization at the floorplan is 45.6%, not
62%. At 62% over the whole core the free area is 10,514 um2, and 3:2 then leaves 23.5 um for both
columns together. A west column wide enough for the write bus leaves the east column at its floor
of 18.9 um, where its own cells would fill 98% of it. The pair channels (1,284 um2) and the west
column (2,392 um2) hold almost no cells, so the global figure drops while the east column stays at
62% of its own area.

How we got there
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core
     - East column, own cells
     - Utilization
   * - top-floorplan-1
     - south strip of 4 rows, middle channel of 2 rows, memory gap 2.16 um
     - 650.6 x 383.1 um
     - 93%
     - 61.9%
   * - top-floorplan-2
     - middle channel of 4 rows
     - 650.4 x 383.7 um
     - 94%
     - 60.2%
   * - top-floorplan-3
     - memory gap 1.08 um
     - 649.7 x 383.7 um
     - 99%
     - 61.9%
   * - top-floorplan-4
     - no south strip, middle gap without rows
     - 653.3 x 382.1 um
     - 80%
     - 62.0%
   * - top-floorplan-5
     - views of the routed partition, 10.7 um wider
     - 663.9 x 382.1 um
     - 80%
     - 61.9%
   * - top-floorplan-6
     - partition of 594.5 x 101.5 um, west column from its routing, east column from its own cells
     - 628.0 x 410.1 um
     - 62%
     - 45.6%

Run 6 is the current floorplan. The clock H's lengths in the section below are from run 5 and were
not measured again. Runs 1 to 4 used the placed partition's views. A channel of two rows between two partitions lost
all its rows, so the H's middle buffer had nowhere to stand, and four rows were needed. That moved
the east column onto its floor (run 2). The floor was lowered by halving the gap between the
memories and the partitions (run 3), which left the east column with no room to spare. Run 4
removed the south strip: the clocks and the ring reset now enter under the west column, where the
clock roots sit, and the core reset, scan enable and all 72 chain ports enter under the east column.
The middle channel became a gap without rows, counted with the partitions.

The memories' halos were first drawn as placement blockages. Tapcell's end caps then stood under
them and detailed placement refused the layout, so they are now instance halos, which cut the rows.

Pins
----

Each pipe's 98 key pins sit on the west edge beside its partition, the lower pipe in the upper half,
so that pipe order holds from north to south on both edges. Results sit on the east edge in the
same way. The 130 ring pins spread over the west third of the north edge. All pins on the west and
east edges are on M4, and on the north and south edges on M5.

Power grid
----------

M1 and M2 followpins run in the top's rows. M7 straps of 0.544 um in VDD and VSS pairs every 10.8 um
run over the whole core and drop to the rows wherever they cross them. The first pair lies inside
the west column, whose short rows reach no other strap. Over each partition the M7 straps connect to
its M6 straps, with vias at a cut pitch of 0.078 um. M8 and M9 straps of 1.6 um every 21.6 um come
down to M7. Over each memory, M5 straps meet its M4 supply stripes and M6 straps carry them up to M7.

A first grid with M5 straps in the core grid left the narrow regions unconnected and stopped on
channel repair (PDN-0179), and the memories' M5 straps were cut off from M7 until the M6 straps were
added. On the final floorplan both nets pass the grid check with every shape connected (PSM-0040).
The memories' last M5 strap at their edge gets no M4 via in 110 places (PDN-0110).

The partition's abstract closes M1 to M6 over all but a 0.54 um band at its edge. With the whole box
closed, the top's rails on the rows next to a partition lay on its obstruction.

Clock H
-------

The port buffer ``clock_h_root`` stands at the bottom of the west column. The trunk runs up the west
column to ``clock_h_middle`` at the middle gap, whose output crosses east along the gap to the
partitions' clock x and splits north and south to ``clock_h_north`` and ``clock_h_south`` in the pair
channels. Each of these drives the two facing clock pins. The H's buffers and nets are fixed and
kept from repair. The top's own 9,149 clock sinks hang on ``core_clk_top``, from a second buffer
beside the root, for the tree that follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Trunk
     - Crossbar
     - Branch
     - Stub
     - Total
   * - ``u_part0/core_clk``
     - 190.92 um
     - 319.49 um
     - 95.58 um
     - 0.80 um
     - 606.79 um
   * - ``u_part1/core_clk``
     - 190.92 um
     - 319.49 um
     - 95.58 um
     - 1.07 um
     - 607.06 um
   * - ``u_part2/core_clk``
     - 190.92 um
     - 319.49 um
     - 95.04 um
     - 0.80 um
     - 606.25 um
   * - ``u_part3/core_clk``
     - 190.92 um
     - 319.49 um
     - 95.04 um
     - 1.07 um
     - 606.52 um

Lengths are Manhattan from pin to pin along that route, and the four differ by 0.81 um. The two
branches differ by 0.54 um because the middle buffer stands in the lower of the gap's two rows in
the west column.

Not checked
-----------

IR drop was not analysed: M8 and M9 still have no resistance in the flow, and no bump model is set.
The crossbar's route along the middle gap is only intended; no wire of the H has been routed.
