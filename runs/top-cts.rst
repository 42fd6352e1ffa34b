mfib clock tree
===============

The top's own registers are clocked by region. The H of ``core_clk`` stands since placement and
reaches the four partition pins at 337.6 ps at SS. At the clock tree step its crossbar continues
east of the split to the partitions' east edge, with a repeater at each stop (x = 399.4, 498.5 and
591.1 um), so that the middle gap has a stop about every 100 um from the west column to the east
band. Each stop has a tap buffer, and the tap feeds the regions at its x over M7, as the split
feeds the partitions. The west stop's tap is the H's own ``clock_top_root``.

A region is a fence group of the floorplan, so every segment of each pair channel, the channels'
east ends, the trunks, the north strip and the reset units each form one. The east column is split
into halves at the punt memories, and each memory has a region of its own. A register outside every
fence would go with the west column, which has none today. Each region gets its own net
(``core_clk_<region>``), driven by a BUFx4f in the region's own rows at the x of its stop, and the
tree builder runs once on all region nets (``-max_slew 60 -max_skew 30``), so each tree stays in its
band. The memories' drivers stand beside their clock pins and drive them alone.

The builder puts its cells only in rows that no fence covers, and on top-floorplan-13 the fences
cover every row of the east column. The fences are therefore opened to other cells while the
builder runs. It still leaves its buffers just outside the fences, so in every fenced region the
driver goes back to its place and each tree buffer moves to the middle of its loads, leaves first.
The west column has no fence, and the north strip's free row lies beside its sinks, so there only a
leaf buffer that stands more than 10 um from its sinks moves (``CTS_RECENTRE``). The tree's buffers
then join their region's fence before detailed placement.

The regions must see the clock when the partitions' registers do, at the H's arrival at the
partition pins plus 252.7 ps inside the partition (part-final-4), which is 590.3 ps at SS. The H
reaches its stops at 130 to 460 ps and the region trees add 10 to 170 ps, so each region driver is
preceded by a delay chain of SLVT BUFx12 in the region's rows. A chain buffer joins the region's
fence only while the fence's cells take at most 0.85 of its boxes (``FENCE_JOIN_LIMIT``), and
otherwise legalizes in the free rows beside it. Its length follows from the region's
measured mean arrival at SS, midway between early and late. One buffer is added first to measure
its delay (19.3 to 25.7 ps in place), then the rest, and each round legalizes before it measures.
A region within 0.6 of a step stays as it is. The ring clock's tree is built afterwards by the
flow's own call of the tree builder, with the same options as before.

For example, ``pair01_trunk`` is fed from the west stop, and without a chain its registers see the
clock at 252.7 ps. Its 17 chain buffers of about 19.5 ps bring them to 591.5 ps. The west stop's own
three registers need 20 chain buffers (4.7 um2), and the stop's fence had 3.9 um2 free, so 12 of
them stand outside it, in the middle gap's free rows.

Top-cts-17 is the kept run, made by the scripts as they stand, on top-place-25 (top-floorplan-13),
whose rows include the three new stops. The earlier runs up to top-cts-9 used top-place-16 in a
scratch copy, with four rows added at each stop.

Regions
-------

Arrivals are midway between early and late, in ps from the clock port, from top-cts-17 after
repair, so the SS mean is the region's insertion delay. The spread is the latest less the earliest
arrival at the region's registers. "Against" is the region's mean less that of the partitions'
registers (590.3 ps at SS, 400.5 ps at FF). Wire is the half-perimeter of the tree's nets below the
driver after legalizing, because the builder's own figure counts its buffers where it left them.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Leaf buffers
     - Tree buffers
     - Chain
     - Wire (um)
     - SS mean
     - SS spread
     - Against, SS
     - Against, FF
     - Worst slew, SS
   * - east_north
     - 3,284
     - 52
     - 57
     - 0
     - 1,198
     - 589.0
     - 11.3
     - -1.3
     - +10.8
     - 45.2
   * - east_south
     - 3,281
     - 52
     - 60
     - 0
     - 1,271
     - 579.0
     - 15.5
     - -11.3
     - +4.0
     - 48.6
   * - east_memory_north
     - 1
     - 0
     - 0
     - 4
     - 5
     - 591.6
     - 0
     - +1.3
     - +6.8
     - 56.0
   * - east_memory_south
     - 1
     - 0
     - 0
     - 4
     - 4
     - 579.4
     - 0
     - -10.9
     - -4.7
     - 55.4
   * - punt_north
     - 384
     - 7
     - 8
     - 2
     - 133
     - 583.5
     - 2.4
     - -6.8
     - +7.6
     - 32.1
   * - punt_south
     - 384
     - 8
     - 9
     - 3
     - 139
     - 594.0
     - 1.5
     - +3.7
     - +12.4
     - 33.2
   * - north
     - 191
     - 8
     - 11
     - 3
     - 1,212
     - 584.6
     - 9.8
     - -5.7
     - +9.0
     - 42.0
   * - west
     - 777
     - 30
     - 40
     - 13
     - 1,701
     - 583.0
     - 18.0
     - -7.3
     - -15.1
     - 49.7
   * - west_stop
     - 3
     - 0
     - 0
     - 20
     - 4
     - 584.7
     - 0.1
     - -5.6
     - -13.8
     - 10.1
   * - pair01_trunk
     - 197
     - 6
     - 7
     - 17
     - 172
     - 591.5
     - 12.3
     - +1.2
     - -4.8
     - 39.5
   * - pair01_segment3
     - 394
     - 9
     - 11
     - 14
     - 331
     - 583.6
     - 17.5
     - -6.7
     - -14.7
     - 51.9
   * - pair01_segment2
     - 400
     - 9
     - 12
     - 8
     - 421
     - 581.3
     - 12.8
     - -9.0
     - -6.3
     - 53.7
   * - pair01_segment1
     - 412
     - 9
     - 11
     - 7
     - 345
     - 581.8
     - 14.4
     - -8.5
     - -7.4
     - 66.3
   * - pair01_segment0
     - 420
     - 10
     - 14
     - 4
     - 420
     - 583.1
     - 25.2
     - -7.2
     - -2.0
     - 56.5
   * - pair01_east_end
     - 38
     - 1
     - 1
     - 5
     - 18
     - 586.4
     - 2.7
     - -3.9
     - +2.6
     - 25.6
   * - pair01_reset
     - 3
     - 0
     - 0
     - 13
     - 3
     - 590.3
     - 0
     - 0.0
     - -0.5
     - 9.6
   * - pair23_trunk
     - 197
     - 6
     - 7
     - 17
     - 161
     - 589.4
     - 10.7
     - -0.9
     - -6.3
     - 39.7
   * - pair23_segment3
     - 394
     - 8
     - 11
     - 14
     - 375
     - 593.6
     - 14.9
     - +3.3
     - -6.7
     - 52.0
   * - pair23_segment2
     - 400
     - 9
     - 12
     - 9
     - 452
     - 596.3
     - 16.6
     - +6.0
     - +1.8
     - 60.8
   * - pair23_segment1
     - 412
     - 9
     - 11
     - 7
     - 349
     - 581.7
     - 15.2
     - -8.6
     - -7.8
     - 58.9
   * - pair23_segment0
     - 420
     - 10
     - 14
     - 4
     - 396
     - 580.2
     - 23.2
     - -10.1
     - -5.2
     - 50.7
   * - pair23_east_end
     - 38
     - 1
     - 1
     - 5
     - 15
     - 585.0
     - 1.5
     - -5.3
     - +1.6
     - 24.2
   * - pair23_reset
     - 4
     - 0
     - 0
     - 13
     - 5
     - 587.3
     - 0.1
     - -3.0
     - -4.1
     - 12.3
   * - reset
     - 2
     - 0
     - 0
     - 14
     - 21
     - 594.4
     - 0.5
     - +4.1
     - -4.7
     - 17.1
   * - reset_west
     - 1
     - 0
     - 0
     - 19
     - 2
     - 598.7
     - 0
     - +8.4
     - -5.9
     - 7.9
   * - reset_east
     - 1
     - 0
     - 0
     - 9
     - 2
     - 590.3
     - 0
     - 0.0
     - -0.8
     - 8.8

.. code-block:: text

   cts: slow partition pins 337.6 ps (337.6 to 337.7, slew 21.6 ps), their registers 590.3 ps
   cts: slow top registers 584.8 ps on average, -5.5 ps from the partitions' registers
   cts: fast partition pins 230.5 ps (230.4 to 230.6, slew 21.6 ps), their registers 400.5 ps
   cts: fast top registers 402.6 ps on average, +2.1 ps from the partitions' registers

At SS every region's mean lies within -11.3 and +8.4 ps of the partitions' registers, and every
register between 569.4 and 607.5 ps, which is -15.4 to +22.7 ps about the top's own mean. At FF the
registers lie between 379.3 and 417.5 ps, -23.3 to +14.9 ps about the mean, so every register stays
within 30 ps of the mean at both corners. The four partition pins arrive within 0.1 ps of each other
at SS and FF, with 21.6 ps of slew. The worst clock slew at a register is 66.3 ps (pair01_segment1),
above the builder's aim of 60 ps, and 56.0 ps at a memory's clock pin.

In all, the top's tree has 297 tree buffers (244 of them leaves), 228 chain buffers, 26 region
drivers, 7 taps, 3 crossbar repeaters and one repeater in pair01's clock hole that feeds the north
strip, with 9.2 mm of wire in the trees by half-perimeter. Legalizing moved no cell more than
8.6 um, and the placement check passed.

The ring clock's tree (484 sinks, 15 leaf buffers) is built by the same command as before. The
builder reports 17.4 ps of skew and 53.1 ps of slew for it in top-cts-17, against 89.2 ps of skew
from top-cts-5 to 9. The cause of that change was not traced.

Timing after the tree
---------------------

Repair at both corners follows the tree, as before (hold margin 18 ps). In top-cts-17 it added
3,817 hold buffers and 38 others. Setup is met at SS by 6.5 ps with no negative slack, and the worst
hold slack is 0.3 ps, the worst of SS and FF. Repair did not reach the margin.

.. code-block:: text

   [INFO RSZ-0046] Found 1397 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 6.45
   tns max 0.00
   worst slack min 0.29

The key valid paths, which missed by 53 ps after the tree on top-place-16 (top-cts-9) and by 63 ps
on its global routes (top-route-1), meet on this placement.

The global route of top-cts-17 (``make top-grt``, top-route-5) stops with congestion, 25,274 tracks
over, against 15,196 for the placed top and 22,303 for top-cts-16 (top-route-4). Most of it lies in
the rows beside the punt memories, which 1,375 nets must cross over 1,050 tracks, and in the west
column near y = 216 um. The tree cannot change either, so timing on global routes was not reached.

.. code-block:: text

   Total          7665415       1523126           19.87%            13 / 14 / 25274
   [ERROR GRT-0116] Global routing finished with congestion.

Causes and fixes
----------------

With all 10,548 sinks on one net (top-cts-1 and 2), the builder worked over the whole die, its
branch points fell over the partitions, where no rows stand, and its buffers could not legalize.
One net per region keeps each tree in its band: the leaf buffers went from 5,796 to 224 and the
wire from 1.22 m to 13.5 mm, and the layout legalized at the first run (top-cts-3).

Measured before legalizing, the chains ran 10 to 25 ps late once detailed placement had spread
them along their rows (top-cts-3, reset +24.5 ps with 19 buffers). Each chain round now legalizes
first (top-cts-4).

BUFx2 chains left the trunks 37 ps early at FF (top-cts-4), because the H and the partition's tree
keep 0.69 of their SS delay at FF and SLVT BUFx2 only 0.57. SLVT BUFx12 keeps 0.63, the most of the
kit's buffers for its area, and halved that to 18 ps (top-cts-5).

The punt memories' clock pins take 25 fF each. On the east halves' nets the builder drove them from
leaf buffers far along the column (198 ps of slew, top-cts-3), and with one driver for both memories
it put a leaf buffer between the driver and each pin wherever it found room (130 ps, top-cts-4).
Each memory now has its own driver and no tree (top-cts-6). A BUFx12f driver did not fit the 0.94 um
that the rows beside the memories leave between the east fence and their end tap, so legalizing
moved it 30 um away into the middle gap (135 ps of slew). A BUFx4f fits and gives 54 ps (top-cts-7).
Top-cts-8 takes those rows from the memories' own edge rather than from the floorplan's setting,
which has since changed, puts each memory's driver near the east end of the rows, and lets it join
the fence that it stands in, for floorplans that fence those rows. It differs from top-cts-7 by at
most 0.3 ps in the east column, and in what repair made of it.

On top-place-25 the same scripts failed (top-cts-10). The east column's regions exploded as the
whole die had in top-cts-1: ``east_south`` got 1,717 buffers for 3,281 sinks, 1,415 of them with a
fanout of one, and 167 mm of wire, and ``east_north`` and ``punt_north`` got 803 and 343. Detailed
placement then stopped 681 sites short. The sinks themselves stood where they should: every east
register lay inside its own fence, and the punt queue's halves mapped to ``punt_north`` and
``punt_south``, so the region mapping was not the cause. The builder places its cells only where a
cell of no group may stand. On top-place-16 the east fence stopped 1.04 um short of the rows' east
end over the whole height of the column, which left the builder room beside every east register. Top-floorplan-13
fences every row of the east column from x = 607.6 um up to a strip of 0.54 um for the port buffers,
which is narrower than a BUFx12f. The builder reported that it found no free room at all and left a
buffer at nearly every register for detailed placement.

Top-cts-11 opens the fences (inclusive rather than exclusive) while the builder runs and runs it
without timing. That brought the east trees down to 70 and 67 buffers. The chain rounds then failed
31 sites short, because all 18 buffers of the west stop's chain joined a fence that had room for
about 16, and ``insert_buffer`` puts a new buffer into its load's group by itself. A chain
buffer now leaves that group and joins the fence only below ``FENCE_JOIN_LIMIT``, and top-cts-11
legalized. Its trees were poor, though, with the east regions spread over 91 ps and up to 368 ps of
slew at a register. The builder had still put every buffer outside the fences, at the ends of the
channel segments and west of the east column (x = 569 to 597 um), and legalizing pulled them to the
nearest fence edge, up to 60 um from their sinks. Clusters of 32 within 20 um (a trial between
top-cts-10 and 11) doubled the leaf buffers and left the spread as it was.

Top-cts-12 moves every tree buffer to the middle of its loads and each driver back to its place.
The east regions came within 12 ps and the segments within 30 ps, but the west column spread by
43 ps and the north strip by 33 ps, where the builder had found rows beside the sinks and balanced
its upper levels on them. Moving only the leaves (top-cts-14) left the east regions 41 ps apart and
a memory driver at 159 ps of slew, because the drivers stayed where the builder had pushed them.
Top-cts-16 moves every level in the fenced regions and only the far leaves in the west column and
the north strip. It keeps the best of both: east 6 to 12 ps, north 7 ps, west 18 ps and the segments
10 to 33 ps. Top-cts-11 to 16 ran the builder without timing, which had made no difference to the
spread in the trials of top-cts-11. Top-cts-17 leaves timing on, as the flow's own call of the
builder does. Its
trees are smaller (297 buffers against 350), the segments spread by 13 to 25 ps and the east
halves by 11 and 16 ps, and repair met setup by 6.5 ps.

Top-cts-13 (every level, 10 um threshold) and top-cts-15 (every level only in the east column) lie
between these. Hold repair ended at -44.0 ps in top-cts-13 on a tree within 1 ps of top-cts-12's,
which was not traced.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Leaf buffers
     - Clock wire
     - Top registers at SS
     - Worst slew at a register
     - Legal
     - Worst setup, SS
   * - top-cts-1
     - one net, whole die
     - 5,796
     - 1.22 m
     - 442.4 to 611.5 ps
     - 748.9 ps
     - no, 87,917 sites short
     -
   * - top-cts-3
     - by region, BUFx2 chains
     - 226
     - 13.7 mm
     - 585.8 to 618.2 ps (means)
     - 46.8 ps (198 ps at a memory)
     - yes
     - -65.4 ps
   * - top-cts-4
     - chains legalized each round, memories apart
     - 226
     - 13.6 mm
     - 584.9 to 603.4 ps (means)
     - 43.0 ps (130 ps at a memory)
     - yes
     - -74.6 ps
   * - top-cts-5
     - BUFx12 chains
     - 226
     - 13.6 mm
     - 582.1 to 603.7 ps (means)
     - 43.0 ps (130 ps at a memory)
     - yes
     - -65.0 ps
   * - top-cts-7
     - a BUFx4f driver at each memory's pin
     - 224
     - 13.5 mm
     - 581.3 to 606.1 ps
     - 43.0 ps (54 ps at a memory)
     - yes
     - -61.1 ps
   * - top-cts-8
     - memory drivers for the next floorplan
     - 224
     - 13.5 mm
     - 581.3 to 606.2 ps
     - 43.0 ps (53 ps at a memory)
     - yes
     - -64.0 ps
   * - top-cts-9
     - as top-cts-8, write command paths of two cycles
     - 224
     - 13.5 mm
     - 581.3 to 606.2 ps
     - 43.0 ps (53 ps at a memory)
     - yes
     - -52.9 ps
   * - top-cts-10
     - top-place-25, scripts of top-cts-9
     - 3,252
     - 271 mm
     -
     - 133 ps
     - no, 681 sites short
     -
   * - top-cts-11
     - fences opened to the builder, chain buffers by fence room
     - 270
     - 27.4 mm
     - 554.2 to 654.6 ps
     - 368 ps (159 ps at a memory)
     - yes
     - +6.3 ps
   * - top-cts-12
     - every tree buffer to the middle of its loads
     - 270
     - 10.0 mm
     - 552.9 to 614.6 ps
     - 67.8 ps (56 ps at a memory)
     - yes
     - +14.3 ps
   * - top-cts-14
     - leaves only, drivers left
     - 270
     - 11.5 mm
     - 567.2 to 616.9 ps
     - 67.8 ps (159 ps at a memory)
     - yes
     - +13.9 ps
   * - top-cts-16
     - every level where fenced, far leaves elsewhere
     - 270
     - 10.1 mm
     - 569.0 to 605.6 ps
     - 67.8 ps (56 ps at a memory)
     - yes
     - +13.9 ps
   * - top-cts-17
     - as top-cts-16, builder's timing on
     - 244
     - 9.2 mm
     - 569.4 to 607.5 ps
     - 66.3 ps (56 ps at a memory)
     - yes
     - +6.5 ps

The setup figures of top-cts-3 to 9 move with repair, which resizes several thousand cells each
time. In each of them the key valid paths are among the worst. Clock wire is the builder's own
figure up to top-cts-11 and the half-perimeter after legalizing from top-cts-12 on.

What failed or went unchecked
-----------------------------

- The global route of top-cts-17 stops with congestion (25,274 tracks over), mostly beside the punt
  memories and in the west column, so timing on global routes, detailed routing and sign-off were
  not reached. That needs a floorplan change, since the placed top already overflows by 15,196.
- Hold repair does not reach its 18 ps margin in any run from top-cts-11 on, and ended at -44.0 ps
  in top-cts-13 on nearly the same tree. Repair added about 3,800 hold buffers, which were not
  traced to their regions.
- The worst slew at a register is 66.3 ps, over the builder's aim of 60 ps, in the channel
  segments, and the segments spread by up to 25 ps against 1 to 3 ps on top-place-16.
- The builder's buffers are moved after it has balanced the tree, so its own latency and skew
  figures no longer describe the tree. Only the measured arrivals after legalizing count.
- A region within 0.6 of a chain step of the target keeps its chain: ``east_south``, which has no
  chain, sits 11.3 ps early and ``east_memory_south`` 10.9 ps early.
- The ring clock's skew changes from run to run, 17.4 ps in top-cts-17 and 89.2 ps in top-cts-9.
- The flat timing run of the partitions against the regions was not repeated on this tree.
