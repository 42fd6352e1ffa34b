mfib_part synthesis at SS
=========================

The first synthesis of the partition ran as soon as ``mfib_part`` elaborated, with both lanes
(``LANES`` = 2), at the slow corner with LVT, RVT and SLVT cells, the mission-mode constraints and
every register kept as the RTL names it. Scan flops are not used here, because the layout swaps
them in after the floorplan.

.. code-block:: text

   [FLOW-040] 37325 cells, 14132 of them registers, area 44337.2; the clock of 741 ps is met
   with 4 ps to spare, by an estimate of the layout
   [FLOW-046] the latest path runs from lanes[1].present.u_lane.walk[11].u_level.node_below[6]
   to lanes[1].present.u_lane.walk[11].u_level.best_out[7]

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 37,325 (14,132 registers, 2 clock gates, 34 macros)
   * - Standard-cell area
     - 5,811 um2 (the reported 44,337 includes the macros' Liberty area)
   * - Threshold mix
     - 35,150 RVT, 1,299 LVT, 842 SLVT (2.3%)
   * - Run time
     - 14 s on 8 threads

The count is about half of the specification's estimate of 71,000 instances a partition, and
a third of the 110,000 synthesized cells that sign-off fits at one level, so both lanes stay in
one partition. Placement adds port buffers, repair buffers and taps (43,544 cells and 11,385 taps
after placement, see the placement record).

The first synthesis with the default clock model missed the output ports by 63 ps on a small test
block, because the estimate added the depth of the clock tree to port paths whose budgets count
from the registers' mean clock arrival. The synthesis script now gives every clock a latency of 0.

Not checked yet: equivalence of this netlist to the RTL, and the shift-mode constraints in
synthesis, which only time the mission mode.
