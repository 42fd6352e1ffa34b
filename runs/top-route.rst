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
