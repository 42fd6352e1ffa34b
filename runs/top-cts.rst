mfib clock tree
===============

The top's own registers are clocked by region. The H of ``core_clk`` stands since placement and
reaches the four partition pins at 341.0 ps at SS. At the clock tree step its crossbar continues
east of the split to the partitions' east edge, with a repeater at each stop (x = 399.2, 498.3 and
590.9 um), so that the middle gap has a stop about every 100 um from the west column to the east
band. Each stop has a tap buffer, and the tap feeds the regions at its x over M7, as the split
feeds the partitions. The west stop's tap is the H's own ``clock_top_root``.

A region is a fence group of the floorplan, so every segment of each pair channel, the channels'
east ends, the trunks, the north strip and the reset units each form one. The east column is split
into halves at the punt memories, and each memory has a region of its own. A register outside every
fence would go with the west column, which has none today. Each region gets its own net
(``core_clk_<region>``), driven by a BUFx4f in the region's own rows at the x of its stop, and the
tree builder runs once on all region nets (``-max_slew 60 -max_skew 30``), so each tree stays in its
band. The memories' drivers stand beside their clock pins and drive them alone. The tree's buffers
join their region's fence before detailed placement.

The regions must see the clock when the partitions' registers do, at the H's arrival at the
partition pins plus 252.7 ps inside the partition (part-final-4), which is 593.7 ps at SS. The H
reaches its stops at 130 to 460 ps and the region trees add 10 to 170 ps, so each region driver is
preceded by a delay chain of SLVT BUFx12 in the region's rows. Its length follows from the region's
measured mean arrival at SS, midway between early and late. One buffer is added first to measure
its delay (19.3 to 25.7 ps in place), then the rest, and each round legalizes before it measures.
A region within 0.6 of a step stays as it is. The ring clock's tree is built afterwards by the
flow's own call of the tree builder, with the same options as before.

For example, ``pair01_trunk`` is fed from the west stop at about 130 ps. Its tap, feed and driver add
about 50 ps and its own tree 51 ps, so 18 chain buffers of about 20 ps bring its registers to
585.3 ps.

Top-cts-9 is the kept run, made by the scripts as they stand, with the constraints as they stand
(which now give the bridge's write command two cycles to the trunk). It ran on top-place-16 in a
scratch copy, with four rows added at each of the three new stops (see below).

Regions
-------

Arrivals are midway between early and late, in ps from the clock port, from top-cts-9 after repair,
so the SS mean is the region's insertion delay. The spread is the latest less the earliest arrival
at the region's registers. "Against" is the region's mean less that of the partitions' registers
(593.7 ps at SS, 403.8 ps at FF). Leaf buffers and wire are the tree builder's own figures for the
tree below the driver.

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
     - 2,865
     - 50
     - 57
     - 0
     - 2,915
     - 586.8
     - 3.5
     - -6.9
     - +7.3
     - 41.6
   * - east_south
     - 3,965
     - 62
     - 72
     - 0
     - 3,664
     - 604.3
     - 3.9
     - +10.6
     - +17.4
     - 43.0
   * - east_memory_north
     - 1
     - 0
     - 0
     - 4
     - 0
     - 591.3
     - 0
     - -2.4
     - +3.7
     - 53.3
   * - east_memory_south
     - 1
     - 0
     - 0
     - 5
     - 0
     - 600.6
     - 0
     - +6.9
     - +7.0
     - 53.4
   * - north
     - 189
     - 12
     - 19
     - 3
     - 1,488
     - 588.2
     - 4.0
     - -5.6
     - +5.9
     - 26.8
   * - pair01_trunk
     - 100
     - 5
     - 6
     - 18
     - 133
     - 585.3
     - 0.6
     - -8.4
     - -18.3
     - 17.9
   * - pair01_segment3
     - 393
     - 12
     - 15
     - 12
     - 621
     - 590.8
     - 1.2
     - -2.9
     - -4.8
     - 25.6
   * - pair01_segment2
     - 399
     - 10
     - 15
     - 11
     - 578
     - 594.9
     - 2.3
     - +1.2
     - -4.7
     - 31.5
   * - pair01_segment1
     - 410
     - 11
     - 16
     - 5
     - 645
     - 587.1
     - 2.1
     - -6.6
     - -0.9
     - 28.0
   * - pair01_segment0
     - 419
     - 12
     - 17
     - 2
     - 672
     - 582.1
     - 1.4
     - -11.6
     - +0.1
     - 26.2
   * - pair01_east_end
     - 38
     - 1
     - 1
     - 5
     - 36
     - 590.4
     - 0.9
     - -3.3
     - +3.3
     - 23.4
   * - pair23_trunk
     - 100
     - 5
     - 6
     - 18
     - 139
     - 584.3
     - 0.6
     - -9.4
     - -18.7
     - 18.3
   * - pair23_segment3
     - 393
     - 10
     - 15
     - 12
     - 618
     - 590.8
     - 3.0
     - -2.9
     - -5.5
     - 33.4
   * - pair23_segment2
     - 399
     - 10
     - 13
     - 11
     - 590
     - 597.2
     - 1.8
     - +3.5
     - -3.2
     - 28.8
   * - pair23_segment1
     - 410
     - 11
     - 16
     - 5
     - 661
     - 592.7
     - 1.4
     - -1.0
     - +4.2
     - 28.0
   * - pair23_segment0
     - 419
     - 12
     - 17
     - 3
     - 662
     - 599.2
     - 1.6
     - +5.5
     - +11.1
     - 26.9
   * - pair23_east_end
     - 38
     - 1
     - 1
     - 5
     - 36
     - 590.1
     - 0.8
     - -3.6
     - +3.0
     - 23.3
   * - reset
     - 9
     - 0
     - 0
     - 14
     - 20
     - 589.0
     - 0.9
     - -4.7
     - -8.9
     - 25.0

.. code-block:: text

   cts: slow partition pins 341.0 ps, their registers 593.7 ps
   cts: slow top registers 594.9 ps on average, +1.2 ps from the partitions' registers
   cts: fast partition pins 233.8 ps, their registers 403.8 ps
   cts: fast top registers 411.9 ps on average, +8.2 ps from the partitions' registers

At SS every region's mean lies within -11.6 and +10.6 ps of the partitions' registers, and every
register within -13.6 and +11.3 ps of the top's own mean. At FF the spread is -27.3 to +11.7 ps
about the top's mean (384.6 to 423.6 ps), so every register stays within 30 ps of the mean at both
corners. The four partition pins arrive within 0.1 ps of each other at SS and FF, with 21.5 ps of
slew. The worst clock slew at a register is 43.0 ps, and 53.4 ps at a memory's clock pin, both at
SS.

In all, the top's tree has 286 tree buffers (224 of them leaves), 133 chain buffers, 18 region
drivers, 7 taps, 3 crossbar repeaters and one repeater in pair01's clock hole that feeds the north
strip, with 13.5 mm of wire in the trees. Legalizing moved no cell more than 3.8 um, and the
placement check passed.

The ring clock's tree (484 sinks, 14 leaf buffers) is built by the same command as before. Its skew
came out at 13.9 ps in top-cts-3, 46.0 ps in top-cts-4, where the chain rounds began to legalize
ahead of it, and 89.2 ps from top-cts-5 on, with 44.7 ps of slew. That is 1.8% of the ring period.
The cause was not traced.

Timing after the tree
---------------------

Repair at both corners follows the tree, as before (hold margin 18 ps). In top-cts-9 it added 1,250
hold buffers. The worst setup slack at SS is -52.9 ps (-0.27 ns in all), and the worst hold slack
18.0 ps, the worst of SS and FF. The global route of top-cts-9 (``make top-grt``, top-route-1)
added 1,790 more hold buffers and ends at -62.6 ps and -0.44 ns at SS, hold 18.4 ps, with an
overflow of 502 tracks (412 after its repair), against 299 for the placed top.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          7447987       1227326           16.48%             8 /  4 / 502
   worst slack max -62.55
   tns max -436.88
   worst slack min 18.35

Of the overflowing gcell edges, 354 tracks lie in the east column and its band and 110 in pair01.
Only 31 of the 364 edges carry a clock net.

On global routes the key paths miss: the eight ``lane<L>_key_valid`` inputs by 32 to 63 ps and
some key data bits (8, 12 and 41 of lane 0, 4 of lane 1) by up to 7.7 ps, and one result bit
(``res2_data[6]``) by 5.2 ps. The key paths met by 1.0 ps with ideal clocks. The input delay of
300 ps counts from the register nearest the top's mean, whose late arrival is 643.1 ps at SS
against the mean of 594.9 ps, and the partition pin's early arrival is 312.9 ps against 341.0 ps.
The derates and the choice of reference register thus take 76 ps that the ideal clocks did not
show. With the top's registers at the partitions' insertion, the key budget (300 ps outside and
360 ps in the partition) leaves the top's port buffer and valid-and-ready gate no room for that.

.. code-block:: text

   Startpoint: key0_valid (input port clocked by core_clk)
                         643.1  643.1   clock network delay (propagated)
                         300.0  943.1 v input external delay
        1   13.1   16.4   21.7  970.1 v input338/Y (BUFx12f_ASAP7_75t_SL)
        1   11.4   29.1   35.6 1005.7 v _38885_/Y (AND2x4_ASAP7_75t_SL)
                         312.9 1053.6   clock network delay (propagated)
                         -81.5  950.1   library setup time
                                -62.6   slack (VIOLATED)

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

The setup figures of top-cts-3 to 9 move with repair, which resizes several thousand cells each
time. In each of them the key valid paths are among the worst.

What failed or went unchecked
-----------------------------

- Top-floorplan-8 has no rows at the three new stops. The runs added four rows of 13.0 um at each
  to a scratch copy of top-place-16, with no taps and no rails, which were not checked. On
  top-place-16 itself the tree step stops with ``clock buffers: no room for clock_h_bar4 near
  399.168 208.17``, so the tree has to be built again on a placement with those rows.
- The key paths miss by 53 ps after the tree and 63 ps on global routes, as explained above. That
  is a matter of the key budget and of derates on the clock, which the tree cannot change. One
  result bit misses by 5.2 ps on global routes. On top-cts-8, with one-cycle write command paths,
  eight punt queue write bits also missed on global routes, by up to 63 ps.
- The global route overflows by 502, against 299 for the placed top, mostly in the east column.
  Repair added 3,040 hold buffers after the tree, which were not traced to their regions.
- A region within 0.6 of a chain step of the target keeps its chain: ``pair01_segment0`` sits 11.6 ps
  early, and ``east_south``, which has no chain, 10.6 ps late.
- The ring clock's skew changes from run to run, up to 89.2 ps.
- Neither detailed routing nor sign-off ran on this tree, and the flat timing run of the partitions
  against the regions was not repeated on it.
