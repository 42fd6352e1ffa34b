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
partitions. The north strip and the west column take what their own cells need at 62%, and at least
their floors. The east column takes the rest of the free area.

.. code-block:: text

   outline: partition mfib_part 639.522 x 94.500 um, memory fakeram_256x64 16.720 x 42.000 um with halo 0.54
   outline: top cells 6215 um2 (scan 706): east 5769, north 437, west 9
   outline: free area for 62% is 10024 um2
   outline: pair channels 1.08 um, together 1381 um2; middle gap 0.54 um without rows
   outline: north strip 1.35 um (floor 1.08), west column 1.620 um (floor 1.620), east column 22.788 um (floor 18.900)
   outline: own cells over own free area: north 51%, west 1%, east 80%, pair channels 0%
   outline: core 663.930 x 382.050 um, free 10036 um2, utilization 61.9%
   outline: die 666.090 x 384.210 um, 1.734:1 (3:2 is 1.500:1; at this width it needs a die 444.1 um tall)

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - West column
     - 1.620 um wide, full height
     - clock roots, key gating, port buffers
   * - East column
     - 22.788 um wide, full height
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
     - 639.522 x 94.500 um, from x 2.700
     - y 1.08 (``u_part3``), 96.66, 191.70, 287.28 (``u_part0``)
   * - Memories
     - 16.720 x 42.000 um, R0, x 643.356
     - pins west, 1.08 um of rows and a 0.54 um halo between them and the partitions

Utilization is 61.9% at the start, against 62%. The die is 1.734:1, not 3:2. Because the stack of
four partitions is already 1.7 times as wide as it is tall, a 3:2 die of these partitions would
leave the top near 13%. At the same area and the same top regions, partitions of about 594 by 102 um
would give 3:2 at 62%.

The east column is 80% full of its own cells at the start, while the pair channels, the west column
and half the north strip hold next to nothing. That is the price of the global 62% with routing
floors that carry no logic, and placement shows it (top-place).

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

Runs 1 to 4 used the placed partition's views. A channel of two rows between two partitions lost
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
