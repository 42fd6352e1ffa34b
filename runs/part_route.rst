mfib_part routing and final layout
==================================

Global routing uses M2 to M6 for signals and M4 to M6 for clocks, with the platform's 25% cut in
capacity. Setup and hold are repaired again on the global routes at the slow and fast corners, and
the worst setup endpoints are written for the correlation check. Detailed routing follows the
guides, fill cells then close every row, and the final step writes the database and the DEF
before it extracts parasitics. The GDS is merged from the DEF with the cells' layouts. The memories
have no layout in the platform and stay black boxes in the GDS.

The final layout routes with no violation and meets setup and hold on extracted wires at both
corners.

.. list-table::
   :header-rows: 1

   * - Stage (part-place-3, part-cts-5, part-route-3, part-final-1)
     - Worst setup
     - Negative total
     - Worst hold
     - Other
   * - Placement, ideal clock, SS only
     - -147.2 ps
     - -1262.4 ps
     - +15.9 ps
     - 65.5% of the free area
   * - Clock tree, after repair
     - +1.8 ps
     - 0
     - +6.9 ps
     - insertion 268 to 282 ps at SS
   * - Global route, after repair
     - +33.3 ps
     - 0
     - +8.1 ps
     - 2 tracks over the cut capacity, none over the tracks
   * - Detailed route
     -
     -
     -
     - 0 violations, 0 antenna faults
   * - Extracted, slow and fast
     - +38.0 ps
     - 0
     - +7.2 ps
     - clock-pin slew 42.8 ps at typical

Stacked entry banks
-------------------

On the first netlist the detailed router left four M4 spacing markers, one at each stacked pair of
entry banks, where the pin at the end of one bank's pin edge lay within spacing of the other
bank's M4 obstruction:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_14133_ inst:lanes\[0\].present.u_lane.entry\[1\].u_ram.u_macro
       bbox = (572.0070, 47.1120) - (572.0310, 47.1600) on Layer M4
   [WARNING DRT-9910] 4 violations are left after 6 rounds; this layout does not close.

The macro script now leaves 0.48 um (ten M4 tracks) between the two banks of a column. The next
route had no violation, and the floorplan check still passes (no halo intruders, 65.5%).

The netlist had meanwhile been synthesized again, with 15,466 registers against 14,132. Its
outline is 639.52 x 94.50 um with channels of 9.55 um, and placement was run again on it.

Estimates and extraction
------------------------

The second run routed clean and met timing, but the correlation check found the global-route
estimate 87 ps short of the extraction at the gate enables. The estimate took the platform's
per-layer values, which put about a third more capacitance on routed nets than the extraction
rules. On most paths that cancels between launch and capture clocks, but a gate is clocked at the
root and its enable register at a leaf, so the whole difference in insertion delay lands on the
enable:

.. code-block:: text

   estimate   35.8 fF  41.5 ps  clkbuf_6_0_0_core_clk/Y    extracted  26.5 fF  32.6 ps
   estimate                     30.9 ps slack at ENA       extracted          119.3 ps slack

The layout steps now estimate from the extraction rules themselves. Over all 61,111 nets the
estimated capacitance is then 0.8% above the extracted one (clock nets 2.3%), and lane 1's enable
differs by 23 ps in place of 87.

.. list-table::
   :header-rows: 1

   * - Run
     - Estimates from
     - Global route worst setup
     - Extracted worst setup
     - Correlation figure
     - Mean difference
   * - part-route-2
     - platform layer values
     - +21.2 ps
     - +15.9 ps
     - 87.2 ps
     - +9.1 ps
   * - part-route-3
     - extraction rules
     - +33.3 ps
     - +38.0 ps
     - 54.0 ps
     - +8.5 ps

The correlation check still fails. Its figure is the largest difference on the 500 worst setup
endpoints of the estimate, and 12 of them lie beyond 25 ps, all with more slack once extracted.
The median difference is +8.0 ps, and 95% of the endpoints lie below +17 ps. The far ones are long nets behind weak
inverters, such as the key bit from level 1 to level 2, where each net reads 10 to 25% more
capacitance on its global route than on its detailed one, and the slow edges magnify it:

.. code-block:: text

   lanes[0].u_lane.walk[2].u_level.read_greater[22]$_DFF_P_/D   80.90   134.93   +54.03
   estimate   14.1 fF  67.4 ps  rebuffer3954/Y (INVx2_ASAP7_75t_R)   extracted  12.5 fF  61.3 ps
   estimate    6.0 fF  84.3 ps  rebuffer3959/Y (INVx1_ASAP7_75t_R)   extracted   5.1 fF  73.7 ps

Per-net capacitance scatters by about 20% either way between the two routes (10th and 90th
percentiles of the ratio 0.82 and 1.22 on nets of 3 to 10 fF), so no single scale closes this.

The check was seen to fail on bad inputs. With an extracted report that does not exist it stops
with ``cannot read``, with a hold-only report ``has no setup endpoint``, with the first 12 lines of
a report ``493 endpoints of the estimate are not in``, and with every extracted slack 30 ps lower
it reports ``FIGURE grt_extracted_slack_ps 30.0`` and ``30.0 ps exceeds the limit of 25.0 ps``.
Each exits with 1.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 639.52 x 94.50 um
   * - Standard cells, without fill and taps
     - 57,412 (SLVT 3.8%)
   * - Standard-cell area
     - 8,901 um2, 74% of the free core area
   * - Clock buffers
     - 459
   * - Hold buffers
     - 10,240 (see the clock tree record)
   * - Fill and decap cells
     - 40,883
   * - Taps
     - 11,405
   * - Routed wire
     - 796 mm at global route
   * - Clock latency at typical, extracted
     - 213 to 236 ps at the registers, 213 to 235 ps at the memories

From the tree to the GDS the stages take about 2.5 minutes on 8 threads: tree 27 s, global route
20 s, detailed route 16 s, fill 2 s, final report and extraction 40 s, GDS 19 s.

Not checked here: sign-off, which has no design file for the partition yet, and the shift mode's
timing. The timer passes no clock through a gate whose SE is held at 1, so shift mode leaves the
lane registers untimed in the flow. The chains' hold is covered by the SI checks of the mission
mode, which use the same clocks. The router also warns that 16 pairs of macros abut (the two lanes'
memories back to back), which the abutting obstructions cause and which its own check does not
count.
