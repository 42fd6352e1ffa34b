mfib_part routing and final layout
==================================

Global routing uses M2 to M6 for signals and M4 to M6 for clocks, with the platform's 25% cut in
capacity. Setup and hold are repaired again on the global routes at the slow and fast corners, and
the worst setup endpoints are written for the correlation check. Detailed routing follows the
guides, fill cells then close every row, and the final step writes the database and the DEF
before it extracts parasitics. The GDS is merged from the DEF with the cells' layouts. The memories
have no layout in the platform and stay black boxes in the GDS.

The final layout routes with no violation and meets setup and hold on extracted wires at both
corners. The table is for the 594.49 by 101.52 um outline.

.. list-table::
   :header-rows: 1

   * - Stage (part-place-4, part-cts-6, part-route-4, part-final-2)
     - Worst setup
     - Negative total
     - Worst hold
     - Other
   * - Placement, ideal clock, SS only
     - -94.1 ps
     - -568.7 ps
     - +16.0 ps
     - scan enable tree of 525 buffers
   * - Clock tree, after repair
     - +14.4 ps
     - 0
     - +17.2 ps
     - insertion 260 to 280 ps at SS, 8,267 hold buffers
   * - Global route, after repair
     - +9.2 ps
     - 0
     - +18.0 ps
     - 4 tracks over the cut capacity, none over the tracks, 2,743 hold buffers
   * - Detailed route
     -
     -
     -
     - 0 violations, 0 antenna faults
   * - Extracted, slow and fast
     - +5.0 ps
     - 0
     - +11.7 ps
     - scan enable slew 184 ps at SS, clock-pin slew 38.4 ps at typical

The extracted setup figure is lower than on the global routes because the report now takes the
mean clock arrival again on the extracted wires (see below). Its worst ends are key inputs of
lane 0, at +5.0 ps.

Hold at the ports
-----------------

Sign-off missed hold at FF by 0.6 ps on part-final-1, from ``wr_valid`` to lane 1's write data
register, while the flow read +7.2 ps. Two things moved between the two. First, the port delays
count from the registers' mean clock arrival, which the flow had fixed at the tree and sign-off takes
again on its extraction. Second, sign-off's extraction put about 15% more capacitance on some long
clock nets than the router's own (30.4 against 26.5 fF on ``clknet_1_0_0_core_clk``), so that the
ungated branch reached the capture register 12 ps later at FF:

.. code-block:: text

   sign-off extraction   9.0 fF  59.9 ps   94.6 ps  clkbuf_2_0_0_core_clk/Y   slack -3.4 ps
   flow extraction       9.3 fF  49.2 ps   83.6 ps  clkbuf_2_0_0_core_clk/Y   slack +7.9 ps

The extracted report now reads the constraints after the parasitics, so that the port delays
count from the mean arrival on those wires, and it gives the cut layers the platform's via
resistances, which the technology LEF lacks (this changed no figure on part-final-1). The rest of the
gap is covered by margin. With 12 ps the new layout still missed by 1.6 ps in an extraction of its DEF
made as sign-off makes it, so the hold margin is now 18 ps.

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Hold buffers
     - Hold, flow extraction
     - Hold, sign-off's extraction at FF
     - Setup, sign-off's extraction at SS
   * - 12 ps
     - 10,477
     - +5.3 ps
     - -1.6 ps
     - +16.9 ps
   * - 18 ps
     - 11,010
     - +11.7 ps
     - +7.4 ps
     - +20.2 ps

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
   * - part-route-4
     - extraction rules, mean arrival taken again after extraction
     - +9.2 ps
     - +5.0 ps
     - 42.2 ps
     - +1.9 ps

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

On the new outline the check still fails, at 42.2 ps. Two of the 500 endpoints lie beyond 25 ps:
lane 0's gate enable (+42.2 ps) and ``walk[2].u_level.read_best[9]`` (+26.1 ps). The median
difference is +0.3 ps, and 95% of the endpoints lie below +12.7 ps. The gate enable is the case
described above, where the estimate's error on the whole insertion delay lands on one path, and
it meets by 107 ps on extracted wires. The limit of 25 ps stays as it is.

The check was seen to fail on bad inputs. With an extracted report that does not exist it stops
with ``cannot read``, with a hold-only report ``has no setup endpoint``, with the first 12 lines of
a report ``493 endpoints of the estimate are not in``, and with every extracted slack 30 ps lower
it reports ``FIGURE grt_extracted_slack_ps 30.0`` and ``30.0 ps exceeds the limit of 25.0 ps``.
Each exits with 1.

Sign-off
--------

The timing and layout groups of sign-off pass on part-final-2. Power and IR drop end in an error,
because the partition's sign-off configuration has no bench for them yet.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  sdc          20 of 20 items passed
   figures: die_area_um2=60352 core_area_um2=58854 cell_area_um2=8940.1 ... setup_slack_ns=0.019767 hold_slack_ns=0.007641

On part-final-1 the same run had failed electrical (76 scan enable pins over 320 ps, worst 381 ps)
and slack (hold -0.6 ps at FF).

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - part-final-1
     - part-final-2
   * - Die
     - 639.52 x 94.50 um
     - 594.49 x 101.52 um
   * - Band above and below the macro row, channels
     - 2.16 um, 9.55 um
     - 5.67 um, 6.55 um
   * - Standard cells, without fill and taps
     - 57,412 (SLVT 3.8%)
     - 58,551 (SLVT 1.8%)
   * - Standard-cell area
     - 8,901 um2, 74% of the free core area
     - 8,940 um2, 74% of the free core area
   * - Clock buffers
     - 459
     - 439
   * - Hold buffers
     - 10,240
     - 11,010
   * - Scan enable buffers
     - 970, placed before the flops
     - 1,037
   * - Fill and decap cells
     - 40,883
     - 41,987
   * - Taps
     - 11,405
     - 11,739
   * - Routed wire at global route
     - 796 mm
     - 727 mm
   * - Clock latency at typical, extracted
     - 213 to 236 ps
     - 213 to 237 ps at the registers, 218 to 233 ps at the memories

From the tree to the GDS the stages take about 2.5 minutes on 8 threads: tree 24 s, global route
13 s, detailed and fill 14 s, final report, extraction and GDS 50 s.

Not checked here: the shift mode's timing in the flow. The timer passes no clock through a gate
whose SE is held at 1, so shift mode leaves the lane registers untimed in the flow. The chains'
hold is covered by the SI checks of the mission mode, which use the same clocks. The router also
warns that 16 pairs of macros abut (the two lanes' memories back to back), which the abutting
obstructions cause and which its own check does not count.
