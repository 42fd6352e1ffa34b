mfib routing
============

The first routed top. Each run below is in runs/runs.csv; all were made with ``make top-floorplan
top-place top-cts top-grt top-route top-final THREADS=8`` from the partition of part-final-25 and its
views, one stage from the database of the one before.

Global route against its causes
-------------------------------

top-route-5 (on top-cts-17) stopped at 25,274 tracks over. The congestion report of that run gave
two places, which these runs took in turn.

- **Beside the punt memories.** The memories stood mirrored with their pins to the east, into a
  strip of rows 4.3 um wide between them and the die's edge. Every punt wire, the two partitions'
  result ports at that height and 518 repair buffers entered that strip from its two ends (1,431
  nets across its edge). The memories now stand against the core's east edge with their pins to the
  west (R0), so the rows at their pins lie beside the wire band and open to it, and result pins at
  the memories' height move clear of them in order (91 pins, by at least one pin pitch).
  Overflow of the placed top fell from 8,796 to 394 (top-place-28).
- **Key pins.** The key port pins were placed at the height of the partition pin that each feeds,
  but their tracing stopped at the first cell, so since the key stage (TF-6) they fell back to an
  even spread in the opposite bit order. Input buffers stood 9 to 26 um from their pins at the
  median, and key nets made 14,727 of the crossings in the west column's overflow. Tracing now
  follows up to three cells; input buffers stand 0.5 um from their pins at the median.
- **Key inputs' hold.** The keys may change at the mean clock arrival. With the 5% derates, the
  early reference pin and the late capture at a key register part by about 60 ps at FF, so the
  tree's repair put 3,099 hold buffers (4 a bit) into the 1.89 um west column and legalizing moved
  key cells up to 36 um along it (top-cts-18, top-route-6: 7,047 over). Room for that padding
  (top-floorplan-16) changed global placement so far that the north strip's cells grew to 171% of
  its rows. The key stage is now clocked 75 ps early at SS instead (``CTS_REGION_OFFSET``), which
  the partition's key budget allows (it takes keys from 85 ps before its mean), and which the
  sign-off configuration lists as clocked apart. Hold buffers fell to 958 (top-cts-21).
- **North strip.** Its cells grew from 384 to 620 um2 in placement's repair, in 642 um2 of rows
  (top-place-31), so the strip now has six rows. A fence of its own for the bridge's core side
  was tried at the strip's west end (the reads into the statistics then crossed 600 um in one
  cycle, -1.6 ns, top-cts-19) and in its middle (the strip's band overflowed by 72,126 tracks,
  top-route-7), and was not kept.
- **West column.** With the extraction-based estimates (below), the column overflowed again at
  y = 200 to 300 um, where its driver, its delay chain of ten BUFx12 and its tree stood in the same
  1.89 um of rows as the key stage (top-route-9: 3,207 over). The driver and chain now stand in the
  middle gap's west stop beside the H's root, and a band of 1.62 um without rows lies between the
  column's rows and the partitions, for the column's own wires (top-floorplan-21). Overflow after
  the tree's repair: 674, which detailed routing cleared.

top-final-1 and top-final-2
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route over
     - Router violations
     - Extracted setup (SS)
     - Extracted hold (FF)
     - Global route against extracted
   * - top-final-1
     - first routed top (269fce8)
     - 557
     - 0
     - +15.1 ps
     - +13.5 ps
     - 104.0 ps, 101 of 500 beyond 25 ps
   * - top-final-2
     - west band, west driver in the gap, scan hold in shift, estimates from the extraction rules
     - 674
     - 0
     - +25.4 ps
     - +3.0 ps
     - 63.3 ps, 8 of 500 beyond 25 ps (mean +5.5 ps)

Figures are from ``make top-extract top-correlation`` on each routed top: extraction with the kit's
rules, both corners with the partition's view of that corner. Die of top-final-2: 629.820 x
425.790 um (1.479:1), 59.8% over the rows at the start; the router took 12 minutes from the
floorplan to GDS on eight threads.

The whole sign-off run on top-final-1 (``signoff run signoff/mfib.toml``, stopped after 48 minutes
once top-final-2 stood) found:

- hold in mode shift: -101 ps at SS on scan hops out of the early key stage into other regions (5
  to 15 endpoints). The func constraints leave the scan inputs untimed, so no repair saw them. The
  tree step now repairs the scan inputs' hold with scan_en high.
- LVS: the partition was drawn unlike its library in the merged GDS. The merge read the partition's
  GDS over the kit's cells, so each standard cell inside it was drawn twice, and vias that both
  levels name alike took both shapes. The merge now takes a copy of the partition's GDS whose own
  cells carry its name as a prefix and whose kit cells are empty (scripts/gds_part_cells.py), and
  the top's sign-off takes the same copy, whole, as the partition's layout.
- crossings and unread inputs: the bridge's synchronizers, held request and read data, the core's
  in-reset flag and the partitions' scan inputs had no crossing entry, and bits 55:48 of a ring
  request, which the specification leaves unchecked, were not listed as unread. All are listed now.
- every other check that had ended by then passed: placement, grid, size, design, rtl, equiv,
  macros, coverage, parasitics, electrical, corners, power, bench, exceptions, clocks and sdc.

The global-route correlation of top-final-1 was 104.0 ps at worst because the top's layout steps
estimated wires with the platform's layer values, while the partition's use the kit's extraction
rules. The top now takes the partition's estimates (``LAYER_PARASITICS_FILE``).

Hold ECO: top-final-3 and top-final-4
-------------------------------------

``make top-eco`` (flow/mfib/eco_hold.tcl) works on the routed top: both modes at both corners, every
placed cell held, new buffers legalized, the nets of changed pins routed again, fill, then the final
report and the GDS again.

- top-final-3: hold at a 4 ps margin on the flow's own extraction. 69 hold buffers, 113 nets routed
  again, no router violation; flat timing passes (setup +11.9 ps, hold +4.1 ps). A partial sign-off
  run still found hold -7.8 ps at FF from the partitions' event outputs into the punt queue (24
  endpoints), where the sign-off's extraction reads about 10 ps worse than the flow's, and nine pins
  over the slew limit (up to 524 ps) behind BUFx4 drivers at the pair01 channel's west end.
- top-final-4: the sign-off's own extraction (``signoff run --only parasitics``), hold at 8 ps where
  setup keeps 15 ps, and the four slew drivers swapped for BUFx12f. 263 hold buffers, 406 nets routed
  again, no router violation; extracted setup +16.8 ps, no slew over the limit; flat timing setup
  +6.7 ps, hold +8.3 ps. A first try with ``repair_design`` in the ECO buffered 3,372 nets, and the
  router had 56,671 violations after eight passes; it was stopped.

Whole sign-off run top-signoff-1
--------------------------------

``signoff run signoff/mfib.toml -j 4 --record`` on top-final-4 (commit 2ee1896, in a second worktree
beside which no locked limits were found, so the lock was not compared). Excerpt of its report::

   PASS  placement    4 of 4 items passed, 58 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  rtl          6 of 6 items passed, 643 s
   PASS  crossings    8 of 8 items passed, 755 s
   PASS  electrical   13 of 13 items passed, 1209 s
   PASS  slack        36 of 36 items passed, 1211 s
   PASS  lvs          7 of 7 items passed, 1214 s
   PASS  bench        15 of 15 items passed, 1361 s
   PASS  coverage     3 of 3 items passed, 1447 s
   PASS  ir           2 of 2 items passed, 2664 s
   PASS  clocks       16 of 16 items passed, 3224 s
   FAIL  routing      5 of 7 items passed, 3292 s
           fail rules/Lef58EolKeepOut/M4: 1734 in build/signoff/mfib/routing/violations.txt
           fail rules/Lef58EolKeepOut/M5: 200 in build/signoff/mfib/routing/violations.txt
   PASS  gatesim      22 of 22 items passed, 3576 s

Also passed: size, grid, design, parasitics, corners, macros, power, exceptions, constrained and sdc.
From its timing tables, the worst setup slack is +47.2 ps (func, SS) and the worst hold +8.3 ps
(shift, FF) and +9.4 ps (func, FF). Static IR drop is 1.91% against 2%.

The run was stopped after 80 minutes: its DRC had finished 54 of 542 windows at four at a time,
which would have taken about eight hours more, and mutants, levels and goals had not reported, so it
is not a complete sign-off and wrote no figures to runs/signoff.csv. The 54 windows carry classes
that the partition's passing run does not show: V6.S.1-2-3 (15,610 markers, the spacing of the via
arrays between M6 and M7, where the core grid's connection from M2 to M7 has no cut pitch),
V6.M7.AUX.2, V7.M8.AUX.2, M5.W.2 and V0.AUX. Whether they exceed a stock block's classes is for the
finished check to say.

The routing markers are end-of-line keep-outs between top wires and the partitions' shapes: on M4,
wire ends 0.03 um from the partition's obstruction 0.54 um inside its east edge, in the band that
the abstract leaves open at its edge; on M5, wire ends on the write pins, which stand 0.096 um apart
on the partition's south edge. The router's own count after routing was zero.

Abstract pins and the grid's cut pitch: top-final-5
----------------------------------------------------

The end-of-line markers of top-signoff-1 came from the abstract: it writes every shape in its
0.54 um edge band as an obstruction, the pin's own wire included, so a top wire ending on a pin
faced that obstruction within the keep-out. ``scripts/abstract_pins.py`` moves each obstruction
rectangle that overlaps a signal pin on the same layer into that pin's port (601 of 1,573). The
router's own rule check on the routed top of top-final-4, read once with the old and once with the
new abstract at three cell grids, gave 76 and 230 markers in two strips along the partitions'
edges before and none after. The core grid's M2-M7 stacks got the 0.078 um cut pitch of the macro
grids (their V6 cuts stood 0.034 um apart, V6.S.1-2-3).

top-final-5 is the top flow from the floorplan on commit a94e606 with the same partition
(part-final-25) and synthesis: detailed route 0 violations, hold ECO 258 hold buffers and four
slew drivers, 406 nets routed again, 0 violations. The flow's extraction read setup -28.0 ps at
``res3_data[31]`` behind two ECO hold buffers and hold +16.3 ps; the sign-off's slack check
(``signoff run --only slack``) read setup +31.2 ps and hold +9.0 ps.

Whole sign-off run top-signoff-2
--------------------------------

``signoff run signoff/mfib.toml -j 11 --record`` on top-final-5 (commit a94e606, with the locked
limits in reach, so the lock was compared), 62 minutes, every check to its end. Excerpt::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  bench        15 of 15 items passed, 154 s
   PASS  crossings    8 of 8 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 305 s
   FAIL  electrical   7 of 13 items passed, 487 s
           fail slew/func/SS: 5 pins over; worst load_slew15554/A 0.7506 ns (at most 0.32), load_slew10955/A 0.5839 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 496 s
   PASS  equiv        6 of 6 items passed, 700 s
   PASS  rtl          6 of 6 items passed, 794 s
   PASS  gatesim      22 of 22 items passed, 1013 s
   FAIL  routing      6 of 7 items passed, 1160 s
           fail pending/*: nothing fails under the pending row mfib:routing: remove the row
   PASS  lvs          7 of 7 items passed, 1392 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  clocks       16 of 16 items passed, 2526 s
   OPEN  drc          3 of 4 items passed, 3722 s
           fail rule/V4.S.1-2-3: 19 of 'Min. spacing between V4 : 33nm' at (13.45, 314.87) in mfib, (7.12, 314.87) in mfib, (13.45, 106.45) in mfib and 16 more; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail mfib_part: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL mfib (not signed off): 25 passed; failed: routing, electrical, levels; open: drc

Also passed: size, grid, design, structure, macros, parasitics, corners, power, exceptions,
constrained and sdc. Figures: setup +31.2 ps and hold +9.0 ps, static IR drop 1.93%, 57,276 placed
cells, mutants 96.7% (85.0% in control logic), coverage 99.2% of lines and 99.6% of branches,
power 46.7 mW (clock 13.8 mW) in the sign-off's own workload reading; they are in
runs/signoff.csv. The DRC ran all 542 of its windows: V6.S is gone, and the one class beyond a
stock block's is V4.S.1-2-3 (19 markers in the fifth of the die that the deck reads).

What each failure was, and what followed:

- Routing: no marker is left; the pending row had to go.
- Electrical: the ECO's slew step took the two drivers of the worst nets, both BUFx24, down to
  BUFx12f, as its rule was "the strongest cell" and BUFx12f was named as that. Both nets are
  long, about 390 um along the die's north edge and about 520 um from the die's south-east corner
  to the pair23 channel, so the wire, not the driver, sets the slew. The ECO now keeps a driver that is as strong or stronger and puts a BUFx12f halfway
  between it and the loads over the limit (top-final-6).
- DRC: each of the 19 V4 markers is a top via on a partition pin beside the partition's own V4 in
  the same pin (``wr_data[62]`` of u_part0: the partition's cut at 0.048 to 0.072 um from the edge,
  the top's at 0.024 to 0.048), which the abstract did not show, as it carries no cut layer. The
  abstract now carries the 948 cuts of its edge band as obstructions.
- Levels: the top's configuration named the renamed copy of the partition's GDS as the macro's
  layout, which no partition run had judged. It now names the partition's own final GDS, which
  part-signoff-3 passed; the merged top GDS keeps the renamed copy, whose shapes are the same.

Clock gates in the punt queue: top-gate-1 and top-gate-2 (not kept)
--------------------------------------------------------------------

The idle-power miss (16.4%, top-final-4) was traced by instance on the idle window of that run:
the top's own clock tree took 13.5 mW (of which the region delay chains, 235 BUFx12 in SLVT,
2.9 mW), the punt lanes' FIFO slots 5.8 mW, the counters 5.7 mW, the statistics 3.3 mW, the key
stage 2.3 mW and the punt lanes' event registers 1.3 mW, nearly all of it clock power of
registers that hold their value. Both trials gate the punt lanes' event registers and FIFO slots,
which load only with an event and when an event is appended or the head leaves; the bench's
15 tests and the four-state reset check passed on the gated RTL.

- top-gate-1: one gate for each lane's event register and one for its four slots (16 gates), a
  tree of the builder's own below each gate. Global route kept 4,892 tracks of overflow in the east
  column, and before its ECO the sign-off's extraction read setup -270.5 ps: a pair01 segment
  register that global placement left outside its fence had been taken out of the fence by the
  placement repair step, joined the west column's clock region and was clocked 150 ps early; the
  punt lanes' fill logic had spread along the column. The ECO stopped on a legalization error.
- top-gate-2: a gate for every 16 bits of each event register and each slot (280 ICGx4, RTL
  module ``mfib_leaf_gate``), each driving its registers directly as a leaf of the east column's
  tree, and registers and clock gates kept in their fence by the placement repair step. Setup
  +47.6 ps at global route, detailed route 0 violations, wire 1,000,306 um against 977,355 um
  ungated. ``make idle-power`` on it: the top's own cells 36.06 mW busy and 29.21 mW idle, the
  block 286.02 mW busy and 39.67 mW idle, **13.9%** (PASS). Kept on the branch ``punt-gates``
  and not on main, because the layout is not closed: its ECO added 1,145 hold buffers and left hold at -11.8 ps on global routes, and the scan
  enable reaches lane 7's gates and registers through a buffer left at x 65.8 um, 540 um from its
  loads (slew 3.37 ns). The scan enable's buffering and the hold between gated and free registers
  are the next steps of this change.

Whole sign-off run top-signoff-3
--------------------------------

top-final-7 is the top flow from the floorplan on commit 89519e2 (the abstract with its edge band's
cuts) with the ECO of a8576b5 (slew buffers halfway along long wires, to 85% of the limit):
detailed route 0 violations, 12 slew buffers and 250 hold buffers. ``signoff run
signoff/mfib.toml -j 11 --record`` on it, with part-signoff-3's report beside it (the run that passed
the partition's final GDS), took 55 minutes. Excerpt::

   FAIL  electrical   7 of 13 items passed, 493 s
           fail slew/func/SS: 6 pins over; worst eco_slew113102/A 0.5726 ns (at most 0.32), u_part0/scan_out[5] 0.4596 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   FAIL  routing      6 of 7 items passed, 1056 s
           fail pending/*: nothing fails under the pending row mfib:routing: remove the row
   FAIL  ir           0 of 2 items passed, 1427 s
           fail drop/VDD: 8.6973 % (at most 2), 60.9 mV at u_part1 (302.094, 260.199)
           fail drop/VSS: 7.8734 % (at most 2), 55.1 mV at u_part0 (302.094, 365.025)
   FAIL  drc          3 of 4 items passed, 3302 s
           fail pending/*: nothing fails under the pending row mfib:drc: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL mfib (not signed off): 25 passed; failed: routing, ir, drc, electrical

Every other check passed as in top-signoff-2 (setup +35.0 ps, hold +9.0 ps). The DRC read all 542
windows with no class beyond a stock block's (428,438 markers in the stock classes), so the cuts in
the abstract cleared V4.S; routing has no marker. Both pending rows have gone.

With the partition's own run found, the levels check passes, and the sign-off now counts each
partition's power in the top's static IR drop: 557 mW in all against 46.7 mW of the top's own cells
in top-signoff-2. The drop reaches 8.7% on VDD and 7.9% on VSS at the middle of the partitions,
against 2%. The top's grid (M7 straps 0.544 um on a 10.8 um pitch, M8 and M9 1.6 um on 21.6 um,
joined to each partition's M6 straps at the M7 crossings only) was sized for the top's own cells;
the partitions' current now has to cross it. The run's voltage file lists each partition as a single
node at its middle (u_part1 at 302.1, 260.2 um, 0.639 V, the lowest of the die; the top's own cells
stay above 0.661 V), so each partition's current of about 180 mA is drawn at one point; how much
of the 8.7% that concentration makes, against the same current spread over the partition's M6
straps, has not been checked. This is the next closure item of the top's power grid.

The electrical failures came from the ECO: a buffer put halfway along a wire from a partition
output (``scan_out[5]`` of u_part0) left the partition's own driver on half the wire, and a
halfway point over a partition was legalized far from its wire. The ECO now hands the nets over 85%
of the limit to ``repair_design`` with every other net held, and gives each partition's scan enable
pin a BUFx12f of its own (top-final-9).

The ECO's slew step: top-final-8 to top-final-10
------------------------------------------------

Each is top-final-7's route with the ECO stage run again (``make top-final top-eco top-extract``),
checked by ``signoff run --only slack,electrical`` and ``make own-checks``:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Sign-off setup, hold
     - Pins over the slew limit (SS)
     - Flat setup
   * - top-final-8
     - repair_design on the 14 nets over 85% of the limit, every other net held; 45 ps of setup kept; 6 threads
     - +33.0, +9.6 ps
     - 1 (u_part1/scan_en, 0.308 ns against 0.293)
     - -20.9 ps
   * - top-final-9
     - as top-final-8, and a BUFx12f at each partition's scan enable pin; 8 threads
     - +33.5, +9.6 ps
     - 10 (up to 0.64 ns), around cells that hold repair rebuffered for the 45 ps of setup
     - -21.5 ps
   * - top-final-10
     - as top-final-9 with 15 ps of setup kept (commit b68129b)
     - +33.0, +9.6 ps
     - 5 (rebuffer19725/A 0.428 ns, rebuffer19728/A 0.410 ns)
     - -24.6 ps

The six pins of top-signoff-3 are gone in all three. What is left lies on wires that the ECO routes
again and does not read afterwards; the next step is a second slew pass on the ECO's own routed
result. The flat-timing miss at ``res3_data[23]`` did not move with the setup margin, because the
flow's extraction reads that wire 40 ps or more slower than the sign-off's. Both stand in
signoff/pending.

Static drop with the partitions spread, and the grid's M7 pitch: top-final-11 and top-final-12
----------------------------------------------------------------------------------------------

The sign-off's drop analysis gives each partition its own run's power (127.6 mW) and draws it at one
node near the partition's middle. In its current file of top-signoff-3, every partition's current
enters the partition's M6 straps under the one M7 strap at x 304.4 um, where 232 cut arrays carry
over 1 mA and none elsewhere do, and each M8 strap carries 14 mA towards that column. In the layout
the current enters at every crossing of a top M7 strap with the partition's straps. The new check
``make ir-spread-check`` (doc/checks.rst) solves the same grid with that current path. On
top-final-7 it read 2.12% on VDD and 2.00% on VSS, and 8.69% with the partitions at one node again,
which matches the sign-off's 8.70%. The item stays in signoff/pending with a reason that starts with
``tool:``.

The 2.12% lay in the top's own rows, not over the partitions. The rows of the middle gap's stops were
fed only at one via stack per rail, every 10.8 um, and the reset's east stop had its ten delay buffers
(125 uW) 3 to 4 um from its stack, on 18 nm rails. The east column's rows north and south of the
memories start at x 609.4 um, 2.3 um east of the M7 pair at 606.6 um, so they were fed from one side
over 8 um, and the punt registers at their west end read 1.9%. Two changes went into top-final-11,
which is the top flow from its floorplan on commit 0ab1065 (about 20 minutes at 8 threads):

- M7 pairs every 7.2 um in place of 10.8 um (``PDN_M7_PITCH``). The outline's count of M7 tracks over
  the partitions follows the pitch.
- Each clock region's driver, and so its delay chain, stands on the VDD strap nearest to the stop,
  within half a pitch.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off, one node a partition
     - ``make ir-spread-check``
     - Worst place
   * - top-final-7
     - 8.70% VDD, 7.87% VSS (top-signoff-3)
     - 2.12% VDD, 2.00% VSS
     - reset's east stop, (446.3, 208.7) um
   * - top-final-11
     - 7.46% VDD, 6.90% VSS (``--only power,ir,slack,electrical``)
     - 1.23% VDD, 1.36% VSS
     - reset's west stop, (155.1, 209.0) um

top-final-11's ECO added 4 slew buffers and 244 hold buffers. The sign-off's slack check read setup
+18.7 ps and hold +8.1 ps, and its electrical check passed.

The ECO's hold buffers
~~~~~~~~~~~~~~~~~~~~~~

Hold repair puts a buffer at the driver, so that the first of a chain drives the whole wire. Two
trials on top-final-10's route, each checked with ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Hold buffers
     - Sign-off
     - Flow's extraction
   * - top-final-10
     - as committed in b68129b
     - 252
     - setup +33.0, hold +9.6 ps, 5 pins over the slew limit
     - setup -13.2 ps
   * - top-eco-1
     - each hold buffer moved to the middle of its loads
     - 252
     - not run
     - setup -102.3 ps at ``res4_data[8]``: the partition's result pin now drove the 19.2 fF wire
   * - top-eco-2
     - BUFx2 and BUFx3 barred from hold repair (commit 8a874fa)
     - 214
     - setup +33.0, hold +9.3 ps, electrical passes
     - setup -21.5 ps at ``res3_data[31]``

top-final-12 is top-final-11's route with the ECO of 8a874fa: 4 slew buffers and 232 hold buffers,
380 nets routed again, no router violation.

Global route left 2,800 tracks over on 2,642 edges (2,399 on top-final-10); detailed routing
finished with no violation, so the denser M7 cost little. The flow's own extraction reads setup
-0.6 ps and hold +17.4 ps.

Whole sign-off run top-signoff-4
--------------------------------

``signoff run signoff/mfib.toml -j 11 --record`` on top-final-12 (commit 08229f5), with
part-signoff-3's report beside it, took 53 minutes. The mfib rows of runs/signoff.csv are its
record. Excerpt::

   PASS  electrical   13 of 13 items passed, 413 s
   PASS  slack        36 of 36 items passed, 424 s
   PASS  routing      6 of 6 items passed, 1106 s
   PASS  lvs          7 of 7 items passed, 1282 s
   OPEN  ir           0 of 2 items passed, 1457 s
           fail drop/VDD: 7.4601 % (at most 2), 52.2 mV at u_part1 (302.094, 260.199) [open: tool: ...]
           fail drop/VSS: 6.9023 % (at most 2), 48.3 mV at u_part0 (302.094, 365.025) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3143 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN mfib (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3 (top-final-7)
     - top-signoff-4 (top-final-12)
   * - Setup at SS, hold at FF
     - +35.0 ps, +9.0 ps
     - +19.0 ps, +8.1 ps
   * - Pins over the slew limit
     - 6
     - 0
   * - Static drop, sign-off (one node a partition)
     - 8.70% VDD, 7.87% VSS
     - 7.46% VDD, 6.90% VSS
   * - Static drop, ``make ir-spread-check``
     - 2.12% VDD, 2.00% VSS
     - 1.23% VDD, 1.36% VSS
   * - Power at the workload
     - 557.2 mW
     - 556.5 mW
   * - Signal wire
     - 825,950 um
     - 761,922 um
   * - Checks passed
     - 25 (ir, electrical, and two stale pending rows failed)
     - 28 (ir open)

Own checks on top-final-12 (``make own-checks`` targets and ``make ir-spread-check``): the static drop
passes at 1.36%, scan shift and the SLVT share pass, the floorplan check reads 59.9% as before, and
flat timing and correlation miss as listed in signoff/pending:

- Flat timing now reads the sign-off's netlists and each corner's own extraction of both levels. It
  reads setup -5.0 ps at ``key6_ready`` and -4.7 ps at ``res4_data[9]``, hold +8.4 ps and a clock
  spread of 0.1 ps between the partitions. Flat, the port budgets count from the mean arrival over
  every register of the block, and 62,080 of its 74,119 core-clock registers are the partitions',
  which the clock reaches at 564 ps at SS against 588 ps for the top's own. The sign-off counts its
  mean over the top's registers alone and times the partitions by their Liberty views, and reads
  +19.0 ps on the same layout.
- Global route against the sign-off's extraction of the routed top before its ECO, which the ECO now
  reports (commit 2583296): 64.7 ps at ``u_stats.group_hit[67]``, mean +17.8 ps, 93 of the 500
  endpoints beyond 25 ps, the estimate pessimistic. On that path one net, ``net9929``, runs 171 um
  from the east column down to the middle gap, up the east band on M7 and back (135 um on M7). The
  estimate gives it 39.7 fF and 3.5 kohm, the extraction 28.3 fF and 2.7 kohm: global route puts the
  short hops of such wires on M2 to M4, where the router takes M5 to M7. The estimate's per-layer
  values are close to the extraction's (M7 0.164 fF/um estimated, 0.178 fF/um from a fit of 10,557
  routed nets), so the layers, not the layer values, make the error.

Clock gates in the punt queue, continued: top-gate-3 to top-gate-5
-------------------------------------------------------------------

The branch ``punt-gates`` (runs top-gate-1 and -2 above) had two faults left. The scan enable's
995 buffers all came from timing-driven global placement, which made its tree while the cells still
moved; none of them joins a fence, so legalizing left them in the few rows that no fence covers, and
the path to lane 7's gates was 25 buffers deep, its last buffer at x 66 um driving 32 loads at
x 611 um (3.37 ns). And each east half's 140 gates shared one clock region net with the free
registers: the tree builder reached the gates up to 140 ps before its last register, and the east
column's registers came 30 to 50 ps after the partitions' at FF, which left hold at -18.1 ps before
the ECO and took 1,145 hold buffers. Three changes on the branch (on the grid of 10.8 um):

- ``flow/mfib/scan_enable.tcl``, run in the placement's repair step: the placement's scan enable
  buffers come out and a tree is built by location, as at the partition (16 loads on each BUFx8,
  8 BUFx8 on each BUFx12f), with each partition's pin on a BUFx12f of its own and the long upper
  nets repeated to 60% of the slew limit.
- Each east half's gates get a clock region of their own, with a driver, tree and delay chain set
  by the registers behind the gates.
- The ECO checks slew again on the extracted wires after its detailed route, and gives the drivers
  of nets over 85% of the limit the strongest cell of their kind, for up to three rounds: its router
  had taken two nets at the pair23 channel's west end from 55 and 74 um to 231 and 216 um (0.39 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off setup, hold
     - Pins over the slew limit
     - ECO hold buffers
     - Hold before the ECO
     - Idle share
   * - top-gate-2
     - not run
     - 1,882 before the ECO (3.12 ns)
     - 1,145
     - -18.2 ps
     - 13.9%
   * - top-gate-3 (full flow)
     - +48.5 ps, +8.1 ps
     - 2 (0.391 ns)
     - 254
     - +0.5 ps
     - not run
   * - top-gate-4 (top-gate-3's route, ECO again)
     - +48.6 ps, +8.1 ps
     - 0
     - 254
     - +0.5 ps
     - 13.8% (PASS)

The sign-off figures are from ``signoff run --only slack,electrical``; DRC, routing, LVS, static
drop, equivalence and the gate-level bench were not run on these layouts. top-gate-5 is the branch
merged with main's grid of M7 pairs every 7.2 um (branch ``gates-merge``): global route stopped with
congestion (GRT-0116, 7,797 tracks over, 126% of what detailed routing can fill at the pair23
channel's west end, x 13.7 um). There the new pair at x 15.3 um stands inside the channel's rows,
and its via stacks from M2 to M7, one on every rail, close most horizontal M4 and M6 tracks over
their width. top-gate-6 is the same merge with the pairs every 10.8 um again (the region drivers
still on a strap): it routes, and the sign-off's slack and electrical checks pass (setup +10.8 ps,
hold +7.7 ps), but against top-final-12 the drop check reads 1.94% (1.36%), flat timing -18.7 ps
(-5.0 ps) and the correlation 161.0 ps at ``u_part1/wr_data[29]`` (64.7 ps). The gates therefore
stay off main for now; the grid they need keeps the denser feed in the middle gap's stops and the
east column without the extra stacks in the pair channels' rows. A first try at that, top-gate-7,
takes out the stacks of every third M7 pair inside the pair channels' rows after the grid is built
(3,190 cuts, branch ``gates-merge``): global route then finishes (126% of what detailed routing can
fill at x 13.7 um still), but the final report's connectivity check stops on VDD (PSM-0069): it
found 580 pieces cut off from the net, each one of the minimum-area patches on M5 and M6
(0.49 x 0.054 um) that the grid puts at every stack, left alone where its stack went (see
top-gate-8 below).

Clock gates on main's grid, and the ECO's hold padding: top-gate-8 and top-gate-9
---------------------------------------------------------------------------------

top-gate-7's connectivity stop was not a row segment left unfed. The pieces cut off from VDD were the
grid's minimum-area patches on M5 and M6, which pdngen puts at every stack; with their stack taken out
they float. ``flow/mfib/pdn_post.tcl`` now takes them out with it (4,466 cuts and patches in the
pair channels' rows), and the flow sources it after the grid (``POST_PDN_TCL`` in
``flow/mfib/config.mk``). top-gate-8 is the branch ``gates-merge`` at a3dd376 (the clock gates of the
punt lanes on main's M7 pairs every 7.2 um) from the floorplan at 8 threads, about 25 minutes to the
extracted top. Global route left 8,225 tracks over on 7,270 edges, two edges over their free tracks
(2,800 tracks on top-final-12), and the router finished with no violation. The ECO put in 40 slew
buffers and 202 hold buffers.

The whole sign-off run top-signoff-5 on top-gate-8 (``signoff run signoff/mfib.toml -j 11 --record``,
46 minutes) passed 27 checks, among them slack (setup +41.7 ps, hold +7.7 ps), electrical, DRC over
542 windows, routing, LVS, power (551.0 mW), mutants and the gate-level bench. ``ir`` stayed open
under its ``tool:`` row: tried again with the same command (version 1.6d), it drew each partition's
power at one node and read 7.46% on VDD and 6.90% on VSS, as on top-signoff-4. ``levels`` failed:
the partition's report (part-signoff-3) was older than the top's RTL that its run simulates
(``rtl/mfib.v`` and ``rtl/mfib_punt.v``), so the partition was signed off again (part-signoff-4,
runs/part_signoff.rst). ``make idle-power`` read 13.8% (PASS).

Flat timing on top-signoff-5's netlists and extraction read setup -10.1 ps at ``res4_data[24]``.
Its path from ``u_part2``'s result pin runs through three of the ECO's hold buffers (132 ps at SS),
which the port did not need: before the ECO it held hold by 48.5 ps at FF in both modes, and after it
by 96.3 ps. Of the ECO's 202 hold buffers, 27 lay on paths to output ports, all of which held hold
by 18 ps or more before the ECO. The router's hold repair pads ends that already meet the margin as
well as those that miss it, unless it is told to take only the ends that miss (``tools/``,
``TOP_ECO_HOLD_ARGS``). With that, the ECO on the same route put in 46 hold buffers, first as the
trial top-eco-3 at 4 threads and then as top-gate-9 at 8 threads, with the same counts.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO hold buffers
     - Sign-off setup, hold
     - Flat timing setup, hold
     - Idle share
   * - top-gate-8
     - 202
     - +41.7 ps, +7.7 ps (top-signoff-5)
     - -10.1 ps at ``res4_data[24]``, +2.4 ps
     - 13.8%
   * - top-eco-3 (top-gate-8's route, ECO at 4 threads)
     - 46
     - +45.3 ps, +8.2 ps (slack and electrical only)
     - +19.1 ps, +3.1 ps
     - not run
   * - top-gate-9 (top-gate-8's route, ECO at 8 threads)
     - 46
     - +45.3 ps, +8.2 ps (top-signoff-6)
     - +19.1 ps at ``res5_data[35]``, +3.1 ps
     - 13.8%

The ECO's fast scenes read the slow corner's extraction, and a first guess at the padding was that
this left the fast corner's hold too pessimistic. It did not: the kit has one set of extraction rules,
and the sign-off's SS, TT and FF files are the same, byte for byte.

The clocks as flat timing reads them on top-gate-9: the partitions' pins at 328.2 ps at SS and their
registers at 569.3 ps, the top's own registers at 582.0 ps on average (224.4, 388.5 and 400.3 ps at
FF). On top-final-12's route, the sign-off's extraction put each region's mean arrival 11 to 48 ps
after the clock tree step's estimate, the partitions' pins 23 ps after it: the regions at the
crossbar's east stops (east column, punt lanes, the pair channels' east segments) came 13 to 25 ps
later than the pins, the west column and the pair channels' west segments within 3 ps of them, and
the trunks 12 ps before them. The top's registers therefore sit 13 ps after the partitions' on
average, where the tree step aimed at 2.4 ps before them.

Whole sign-off run top-signoff-6
--------------------------------

``signoff run signoff/mfib.toml -j 11 --record`` on top-gate-9 (commit ceddde4), with
part-signoff-4's report beside it, took 49 minutes. The mfib rows of runs/signoff.csv are its
record. Excerpt::

   PASS  electrical   13 of 13 items passed, 385 s
   PASS  slack        36 of 36 items passed, 390 s
   PASS  routing      6 of 6 items passed, 1058 s
   PASS  lvs          7 of 7 items passed, 1116 s
   OPEN  ir           0 of 2 items passed, 1210 s
           fail drop/VDD: 7.4594 % (at most 2), 52.2 mV at u_part1 (302.094, 260.199) [open: tool: ...]
           fail drop/VSS: 6.9021 % (at most 2), 48.3 mV at u_part0 (302.094, 365.025) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2948 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN mfib (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

In its current file the only M6-to-M7 cut arrays over ``u_part1`` that carry more than 1 mA are the
76 under the four M7 straps from x 290.0 to 311.6 um, around the node at which it draws the
partition's power; the ``tool:`` row stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4 (top-final-12)
     - top-signoff-6 (top-gate-9)
   * - Setup at SS, hold at FF
     - +19.0 ps, +8.1 ps
     - +45.3 ps, +8.2 ps
   * - ECO hold buffers
     - 232
     - 46
   * - Static drop, sign-off (one node a partition)
     - 7.46% VDD, 6.90% VSS
     - 7.46% VDD, 6.90% VSS
   * - Static drop, ``make ir-spread-check``
     - 1.23% VDD, 1.36% VSS
     - 1.80% VDD, 1.54% VSS
   * - Power at the workload
     - 556.5 mW
     - 550.9 mW
   * - Idle share, ``make idle-power``
     - 16.4% (top-final-4, no clock gates)
     - 13.8%
   * - Flat timing, setup and hold
     - -5.0 ps, +8.4 ps
     - +19.1 ps, +3.1 ps
   * - Global route against extraction
     - 64.7 ps, 93 endpoints beyond 25 ps
     - 73.3 ps, 54 endpoints beyond 25 ps
   * - Signal wire
     - 761,922 um
     - 779,528 um
   * - Checks passed
     - 28 (ir open)
     - 28 (ir open)

Own checks on top-gate-9: idle power, flat timing, the static drop, scan shift, the SLVT share (top
7.08%) and the partition's floorplan pass; the top's floorplan check reads 59.8% against 62% and the
correlation 73.3 ps, both listed in signoff/pending. The drop check's worst place moved to a delay
chain buffer of the pair01 channel's region ``segment3`` (x 103.4 um), whose rails lost a stack
column to the channels' thinner grid.

Starting utilization and the global route's reserve: top-adjust-1, top-floor-1, top-corr-1 to -5 and top-final-13
-----------------------------------------------------------------------------------------------------------------

The top started at 59.8% over its rows against the 62% of the plan, and its global route lay up to
73.3 ps from the sign-off's extraction (top-gate-9). These runs took both in turn. Each is a row of
runs/runs.csv. The databases of top-adjust-1, top-floor-1 and top-corr-1 to -4 are gone with the
workplaces that made them, so their figures are the ones that the runs printed; the workplace of
top-floor-1 and top-corr-1 to -4 was stopped before their later stages were read back.

- **North strip.** Six cell rows were the north strip's floor since top-place-31, where the strip's
  cells grew from 384 to 620 um2 in placement's repair. With the punt lanes' clock gates and the
  placement's own scan enable tree, four rows hold them again: top-floor-1 (``FLOOR_MIN_NORTH_ROWS``
  4) started at 61.3% over the rows (7,591 um2 in 12,375 um2), the strip at 49.3%, 59.9% after
  placement, and routed with no violation. Its global route, however, left 8,970 tracks over and
  lay 136.0 ps from the extraction at ``u_counters0.step_east[14]`` (95 endpoints beyond 25 ps).
- **Adjustments by layer** (top-adjust-1). Holding back more of the lower layers' tracks and less of
  the upper ones' (M2 0.5, M3 0.4, M4 0.3, M5 to M7 0.15), on every net, from the floorplan at 4
  threads, left 13,417 tracks over and made the error worse: 161.6 ps at ``u_punt.word_read``, 172
  endpoints beyond 25 ps, though setup before the ECO rose to +61.9 ps on the sign-off's extraction.
- **Long nets' layers** (top-corr-1 to -3). Global route gave the short hops of long band wires to
  M2 to M4, where the router takes M5 to M7. Holding the 5,248 nets of 50 um and more to M5 to M7
  overflowed 10,881 tracks and the router gave up at 160,679 violations; the 4,424 nets of 60 um
  and more held to M4 to M7 left 48,920 violations in the router's eighth pass. Only the 882
  near-critical nets (40 um and more, driver within 120 ps of failing) routed clean; that run's
  later stages were not measured.
- **Reserve** (top-corr-4, kept). The floorplan holds a quarter of every layer's tracks back, and
  global route kept that reserve. On top-floor-1 it then overflowed by about 9,000 tracks, all in
  gcells with free tracks, and sent nets round them: ``net7122`` of the punt counters read 29.0 fF
  and 3.2 kohm on the global routes and 10.1 fF and 2.0 kohm extracted. With a tenth held back at
  global route (``flow/mfib/grt_pre.tcl``, ``GRT_LAYER_ADJUSTMENT``), and placement keeping the
  quarter, 168 tracks were left over and that net read 14.3 fF and 1.75 kohm.

top-final-13 is both changes from the floorplan on at 8 threads (20 minutes), and repeats
top-corr-4's global route to the figure (168 tracks over, setup +46.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-gate-9
     - top-floor-1
     - top-final-13
   * - Starting utilization over the rows
     - 59.8%
     - 61.3%
     - 61.3%
   * - Global route: tracks over, setup
     - 8,225, setup not recorded
     - 8,970, +23.1 ps
     - 168, +46.3 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Sign-off's extraction before the ECO: setup
     - +21.3 ps
     - +50.1 ps
     - +43.1 ps
   * - ECO: slew and hold buffers
     - 40 and 46
     - 13 and 59
     - 33 and 41
   * - Global route against extraction: worst, beyond 25 ps, mean
     - 73.3 ps, 54, +17.1 ps
     - 136.0 ps, 95, +17.7 ps
     - 76.6 ps, 82, +17.7 ps

What is left of the error on top-final-13 was split in a session that routes the global routes
again from its database (setup +40.6 ps there against the flow's +46.3 ps) and times the 500 worst
endpoints of the flow's report on them and on the sign-off's extraction of the routed top. The
launching clock arrives 20.0 ps later on the extraction, the capturing clock 30.5 ps later, and the
data paths agree to 1.5 ps on average: the error is the clock. The top's port budgets count from the
mean clock arrival at its registers, which the sign-off's extraction puts about 48 ps later. On the
same endpoints the flow's own extraction of the routed top gives a mean error of +3.1 ps, 3 endpoints
beyond 25 ps and a worst of 49.4 ps. The two extractions part on the upper nets of the region trees:
``clknet_0_core_clk_north`` reads 20.8 fF on the global routes, 22.1 fF on the flow's extraction and
26.9 fF on the sign-off's, ``clknet_0_core_clk_west`` 22.4, 25.7 and 29.7 fF, while over all nets
the flow's extraction reads 6.6% more than the sign-off's. With the extraction rules in force the
estimate follows them alone: per-layer crowding factors, fitted layer values (M6 at twice its
capacitance) and a clock layer other than M5 left every net's estimate as it was. Without the rules,
on the kit's layer values alone, the clock trunks are priced by their layers, the estimate puts the
launching clock of the top's registers 30.5 ps later than the extraction does, and 158 of the 500 endpoints lie beyond 25 ps.

top-corr-5 took the non-default rule (double spacing) off the top's clock nets, so that the upper
nets would be priced as the estimate prices them. Its worst error fell to 51.1 ps, but 215 endpoints
lay beyond 25 ps, the output ports' capture clock came 52 ps later on the extraction, and setup at
global route fell from +46.3 to +10.2 ps; it is not kept.

Whole sign-off runs part-signoff-5 and top-signoff-7
----------------------------------------------------

The partition, rebuilt from a clean build of commit 4b2aaef (``make flow-part THREADS=8``), passed
again: ``signoff run signoff/mfib_part.toml -j 8 --record`` ended SIGNOFF PASS with 27 checks passed
in 24 minutes (part-signoff-5), every figure in runs/signoff.csv as part-signoff-4.

``signoff run signoff/mfib.toml -j 11 --record`` on top-final-13 (commit 62e362d), with
part-signoff-5's report beside it, took 50 minutes. The mfib rows of runs/signoff.csv are its
record. Excerpt::

   PASS  electrical   13 of 13 items passed, 385 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  lvs          7 of 7 items passed, 1144 s
   OPEN  ir           0 of 2 items passed, 1219 s
           fail drop/VDD: 7.4593 % (at most 2), 52.2 mV at u_part1 (302.094, 260.199) [open: tool: ...]
           fail drop/VSS: 6.9023 % (at most 2), 48.3 mV at u_part0 (302.094, 365.025) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2990 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN mfib (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop check, tried again with version 1.6d, reads the same figures at the same places as on
top-signoff-6: it still draws each partition's power at one node, and the ``tool:`` row stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-6 (top-gate-9)
     - top-signoff-7 (top-final-13)
   * - Setup at SS, hold at FF
     - +45.3 ps, +8.2 ps
     - +44.1 ps, +8.3 ps
   * - ECO slew and hold buffers
     - 40 and 46
     - 33 and 41
   * - Static drop, sign-off (one node a partition)
     - 7.46% VDD, 6.90% VSS
     - 7.46% VDD, 6.90% VSS
   * - Static drop, ``make ir-spread-check``
     - 1.80% VDD, 1.54% VSS
     - 1.72% VDD, 1.71% VSS
   * - Power at the workload
     - 550.9 mW
     - 551.0 mW
   * - Idle share, ``make idle-power``
     - 13.8%
     - 13.8%
   * - Flat timing, setup and hold, partitions' clock spread
     - +19.1 ps, +3.1 ps, 0.1 ps
     - +28.6 ps, +8.3 ps, 0.2 ps
   * - Starting utilization over the rows
     - 59.8%
     - 61.3%
   * - Global route against extraction
     - 73.3 ps, 54 endpoints beyond 25 ps
     - 76.6 ps, 82 endpoints beyond 25 ps
   * - Die, signal wire
     - 629.820 x 425.790 um, 779,528 um
     - 629.820 x 425.250 um, 781,134 um
   * - Checks passed
     - 28 (ir open)
     - 28 (ir open)

Own checks on top-final-13 (``make own-checks``, ``make ir-spread-check``, ``make idle-power``): the
floorplan (61.3%, 1.481:1, channels of 4.06, 1.32 and 3.82 um), the SLVT share (top 6.14%, partition
2.52%), flat timing, scan shift (the partition's 8 chains of 1,934 to 1,936 flops, the top's chains 32 to 35 of 484 to 4,013 flops), the drop with the
partitions spread and idle power pass; the top's correlation (76.6 ps) is listed in signoff/pending.
The drop check's worst places are delay-chain buffers of the pair23 channel's regions ``segment3``
and ``reset``.
