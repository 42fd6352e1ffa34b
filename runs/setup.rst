Kit set-up generated from the installed kit
===========================================

The flow's kit set-up used to be written by hand: dated Liberty and LEF file names in the make
include, glob patterns for the cells that synthesis and layout must not use, cell names in both
levels' configurations and hooks, and the platform's correlated per-layer wire values for the
estimates. It is now read from the installed platform at build time by
``scripts/setup/kit_setup.tcl``. Make runs it before any stage that needs it and again whenever the
kit or the script changes, and writes the set-up beside the flow's build folder. The rules are in
the design plan (section "Generated set-up"). This record compares the generated set-up with the
hand-written one and shows what it does to the partition.

Lists
-----

The generated lists pick the same libraries, LEFs and cells as the hand-written ones. Synthesis
with them wrote a netlist equal byte for byte to part-final-4's. The whole partition flow with the
generated lists and the platform's wire values (part-final-10) gave part-final-4's layout again, with
the same components, nets and wires in the final DEF and the same slack and correlation figures.
The hand-written set-up run again at 4 threads (part-final-9) did the same, so the flow repeats
exactly.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - List
     - Hand-written
     - Generated
     - Difference
   * - Libraries at each corner
     - 15 (five families at three thresholds)
     - 15
     - None in content (see below)
   * - Cell LEFs
     - Technology LEF and one for each threshold
     - The same four
     - None
   * - Barred in synthesis
     - 5 patterns, matching 246 cells
     - 246 cells by name
     - None
   * - Barred in layout
     - 4 patterns, matching 222 cells
     - 222 cells by name
     - None
   * - Thresholds
     - ``LVT RVT SLVT``
     - ``LVT RVT SLVT``
     - None
   * - Clock tree
     - ``BUFx12f``, ``BUFx16f``, ``BUFx24`` (SLVT)
     - The same
     - None
   * - Clock H, port buffer
     - ``BUFx16f_ASAP7_75t_L``, ``BUFx3_ASAP7_75t_R``
     - The same
     - None
   * - Scan enable leaf and branch
     - ``BUFx8_ASAP7_75t_R``, ``BUFx12f_ASAP7_75t_R``
     - The same
     - None
   * - Lane clock gate
     - ``ICGx2_ASAP7_75t_SL``
     - The same
     - None
   * - SLVT share of part-final-4 (DEF, netlist)
     - 4.58%, 0.53% from the name suffix
     - 4.58%, 0.53% from the threshold list
     - None

The family order within a threshold is now alphabetical, which changed nothing in synthesis. The
FF library of the SIMPLE family in RVT is now named by its file
(``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``). The name that the hand-written list used
(``..._211120.lib.gz``) is a link to that file, so both lists read the same library. The old
patterns also matched the three ``FILLERxp5`` cells, which have no timing view, so a don't-use
never reached them. The generated lists name only cells with a timing view.

Two things in the kit are worth knowing, though neither is new. The linked FF library is a later
characterization (its library name ends in 250407, where every other library ends in 211120 or
220123), and the timer warns on every extracted report that three of its XOR and XNOR cells lack an
arc that the other corners have:

.. code-block:: text

   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.

``DFFLQx4`` (falling edge) and ``DFFASRHQNx1`` (asynchronous set and reset) have no scan twin either.
They stay allowed, as before, because the rule bars only plain rising-edge flops, and the RTL has
neither kind. A register of either kind would pass synthesis and then miss the scan swap.

Layer values
------------

The estimate's per-layer values now come from the extraction rules that the extraction itself
uses, taken for a minimum-width wire with a free track either side, between full planes of the
layers below and above. Three parallel M4 wires of 100 um at 0.072 um, extracted alone with these
rules, gave the middle one 0.00498 pF to each neighbour and 0.00249 pF to ground, which is the table
row for that spacing over the substrate (0.0497 and 0.0124 fF/um) once for each side. The table
values are therefore per side and per um.

.. list-table::
   :header-rows: 1

   * - Layer
     - R, platform (ohm/um)
     - R, rules (ohm/um)
     - C, platform (fF/um)
     - C, rules (fF/um)
   * - M1
     - 70.4
     - 31.3
     - 0 (set to 1e-10)
     - 0.133
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.148
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.160
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.170
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.166
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.152
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.164
   * - M8
     - none
     - 8.4
     - none
     - 0.172
   * - M9
     - none
     - 8.9
     - none
     - 0.143
   * - Signal wire before routing
     - 32.3
     - 30.5 (mean of M2 and M3)
     - 0.173
     - 0.154
   * - Clock wire before routing
     - 51.4 (M5 in the partition's own file)
     - 19.0 (M5)
     - 0.145
     - 0.166

The vias keep the platform's resistances (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and
V7, 6.3 for V8), because neither the rules nor the technology LEF give the cuts any. M8 and M9 now
carry the rules' resistance in every estimate, the same values that the top's final report sets by
hand.

Partition
---------

The partition ran from synthesis to extraction with the generated set-up on the RTL of commit
9f076e7, which is part-final-4's RTL, at 4 threads (part-final-8). The change of the lanes' reset
that landed meanwhile is not in these figures (see the next section). Only the wire values differ
from part-final-4, as the runs above show.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-final-4 (hand-written)
     - part-final-8 (generated)
   * - Placed, at SS, setup and hold
     - -10.1 ps, -37.0 ps
     - -34.1 ps, -37.2 ps
   * - After the tree and repair, setup and hold
     - +4.7 ps, +17.7 ps
     - +8.1 ps, +0.5 ps
   * - Global route after repair, setup and hold
     - +12.3 ps, +18.0 ps
     - +4.5 ps, +16.7 ps
   * - Hold buffers at the tree and at global route
     - 9,536 and 2,796
     - 7,962 and 4,472
   * - Extracted, setup at SS and hold at FF
     - +12.6 ps, +12.2 ps
     - +15.6 ps, -3.7 ps
   * - Correlation on the 500 worst endpoints: worst, mean, beyond 25 ps
     - 106.8 ps, +4.1 ps, 9
     - 49.1 ps, +11.1 ps, 11
   * - Mean clock arrival at SS, FF and typical
     - 252.7, 170.0, 198.0 ps
     - 259.6, 181.1, 207.5 ps
   * - Standard cells, area, SLVT share
     - 60,055, 9,191 um2, 4.58%
     - 60,141, 9,170 um2, 3.28%

The layout steps estimate routed nets from the extraction rules, but the timing-driven global
placement already read the new layer values, and the runs part from its first timing-driven
iteration on (281.6 against 281.2 um2 of repair). A trial with the generated layer values and the
platform's signal wire (part-final-11) placed and built the tree exactly as part-final-8 did (the
same +8.07 and +0.54 ps after the tree), so the change comes from the layer values and not from the
signal wire. That trial's later stages ran with a new global-route hook of the flow and are not
compared.

The hold miss of part-final-8 is on lane 0's reset register at FF, which the global-route estimate
put at +16.7 ps:

.. code-block:: text

   lanes[0].lane_reset$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  218.57  214.83   -3.74 (VIOLATED)

The same register heads the correlation list (11.7 ps estimated against 60.8 ps extracted for setup),
with the other ungated registers of the lanes (``accept``, ``idle_count``) behind it. The tree came
out 7 to 11 ps slower at the three corners, and the spread from SS to FF, which the partition's input hold
budgets assume to be 82.7 ps, is 78.5 ps here. The reset change of the next section rebuilds these
registers' paths.

With the new reset
------------------

The lanes' reset change (commit eb22e76) landed while these runs were made, so both set-ups ran once
more on it, each from a copy of that commit, the second with the changes of this record applied. The
hand-written set-up (part-final-12) gave again the figures that the commit gives for part-final-7.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-final-12 (hand-written)
     - part-final-13 (generated)
   * - Placed, at SS, setup and hold
     - +5.5 ps, -62.8 ps
     - -7.9 ps, -62.4 ps
   * - After the tree and repair, setup and hold
     - +10.1 ps, +7.6 ps
     - +3.1 ps, +15.7 ps
   * - Global route after repair, setup and hold
     - +12.1 ps, +3.3 ps
     - +4.7 ps, +18.0 ps
   * - Extracted, setup at SS and hold at FF
     - +8.1 ps, +9.0 ps
     - +7.9 ps, +14.4 ps
   * - Correlation on the 500 worst endpoints: worst, mean, beyond 25 ps
     - 99.6 ps, +5.0 ps, 12
     - 40.2 ps, +5.0 ps, 12
   * - Mean clock arrival at SS, FF and typical
     - 247.6, 166.8, 193.9 ps
     - 256.7, 175.3, 202.7 ps
   * - Standard cells, area, SLVT share
     - 59,201, 9,101 um2, 1.53%
     - 59,987, 9,185 um2, 2.08%

On this RTL the generated set-up meets setup and hold, and its worst correlation endpoint
(``lanes[0].u_lane.input_valid``, +40.2 ps) is less than half the hand-written one's
(``walk[2].u_level.key_out[92]``, +99.6 ps). The check still fails, with 12 endpoints beyond 25 ps in
both runs. The tree is again about 9 ps slower at every corner, and the spread from SS to FF is
81.4 ps against 80.8 ps.

Failure on a bad kit
--------------------

The generator was run on four bad kits, and each time it exited with 1 and left no folder and no
partial file behind:

.. list-table::
   :header-rows: 1

   * - Kit
     - Message
   * - An empty folder as ``FLOW_HOME``
     - ``kit_setup: no Liberty under .../platforms/asap7/lib/NLDM``
   * - The platform without the FF SEQ library in SLVT
     - ``kit_setup: no SEQ SLVT library at FF``
   * - The platform without its extraction rules
     - ``kit_setup: cannot read .../platforms/asap7/rcx_patterns.rules``
   * - The platform without the SLVT INVBUF libraries
     - ``kit_setup: no buffer for clock_tree_buffers (SLVT 12 0)``

Through make (``make -n flow-part`` with ``FLOW_HOME`` at the empty folder) the run stops before the
generator, because the kit's folders are prerequisites of the set-up:

.. code-block:: text

   make: *** No rule to make target '.../empty_kit/platforms/asap7/lib/NLDM', needed by '.../setup/cells.mk'.  Stop.

A copy of the project with an empty ``build`` ran ``make -n flow-part`` and ``make -n flow-top`` to the
end, the set-up written first. The SLVT share check stops with exit 2 when the threshold list cannot
be read.

Not covered
-----------

- On the RTL before the reset change the partition's extracted hold misses by 3.7 ps at FF
  (part-final-8). The correlation check fails in every run here, at 40.2 ps on the current RTL
  (part-final-13) against its limit of 25 ps.
- The top level was not run. Its placed report and its views of the partition now read the
  generated values, so its clock H figures will move.
- Some names are still written by hand: the top's port buffer (the floorplan check reads that
  setting's literal value), the top's tree buffers, region buffer and delay buffer, the clock gate
  that the RTL instantiates, the driving cell of both levels' constraints, and the memories. The
  top's layout steps and the idle-power check still read the platform's wire values.
- The hold buffer and the clock delay buffer are listed but nothing reads them yet. The layout's
  hold repair takes the platform's default, which is the same cell, and the top's clock delay
  buffers are now named in its own settings.
- The partition's mean clock arrival at SS rises by about 9 ps with the generated values (247.6 to
  256.7 ps on the current RTL). The top balances its registers to the partition's insertion at SS,
  a fixed number in the top's settings, which was not revisited, and no views for the top were
  written from these runs.

Cells by role at the top: part-final-26 and top-final-16
--------------------------------------------------------

The top's flow and its ECO named their clock-tree, region, delay-chain, port and fill cells by
hand, built the slew cells, the barred hold buffers and the scan twins from stems, and the
set-up's clock delay buffer (``BUFx4f``, SLVT) and hold buffer (``BUFx2``, LVT) were read by no
script, while the layout's chains used ``BUFx12`` (SLVT). Every one of these now comes from the
set-up, by a rule written in the generator and in the design plan's table: the region driver
(``BUFx4f_ASAP7_75t_SL``), the delay chain (the smallest SLVT buffer that keeps 0.62 of its SS delay
at FF, ``BUFx12_ASAP7_75t_SL`` at 0.621), the slew cells (``BUFx12f`` and ``INVx13`` in each
threshold), the buffers barred from hold repair (under drive 4), the ECO's fill (21 spacer cells)
and the scan twins of both levels (9 pairs). The unread hold buffer role is gone. The floorplan
check now fails on a cell name in either level's flow or the top's ECO that the set-up did not
produce; on the flow files and set-up of commit 292043a it gave ten findings (project checks
document, Floorplan and scan targets).

The names resolve to the cells in use, so the layout does not change. Both levels were built at 8
threads on the change and again at commit 292043a in a worktree of their own:

.. list-table::
   :header-rows: 1

   * - Result
     - Commit 292043a
     - Change (part-final-26, top-final-16)
   * - Partition final DEF
     - 68,626,791 bytes
     - equal byte for byte
   * - Top placed, clock-tree and final DEF, synthesized netlist
     - 88,631,462 bytes (final)
     - equal byte for byte
   * - Top GDS
     - 19,842,065 records
     - equal but for the time stamps of its library and cells
   * - Top ECO
     - 10 slew and 14 hold buffers
     - 10 slew and 14 hold buffers

The sign-off runs of the last layouts therefore stand for these ones: part-signoff-5 (SIGNOFF PASS)
and top-signoff-8 (SIGNOFF OPEN, only the drop check's ``tool:`` row open). Neither was run again
for this change.

One scan stitch and swap for both levels: part-final-27 and top-final-17
-------------------------------------------------------------------------

Both levels now stitch their scan chains with one procedure, ``stitch_chain`` in
``flow/mfib_part/scan_chain.tcl``: scan-in to the first flop, each QN to the next SI, and the last QN
to scan-out in place of the RTL's low tie. The top's own copy of those 25 lines is gone, and so is
its copy of the flop swap: the top's post-floorplan hook now runs the partition's
``scan_swap.tcl``, which also keeps a flop's dont-touch mark and names any flop without a scan
twin. The order of each chain is still each level's own (stripes at the partition, serpentine bands
by clock at the top).

A clean clone of commit e1e29da was built at 8 threads beside the build of commit 6566561:

.. list-table::
   :header-rows: 1

   * - Result
     - Commit 6566561
     - Commit e1e29da (part-final-27, top-final-17)
   * - Partition final DEF
     - 68,626,791 bytes
     - equal byte for byte
   * - Top placed and final DEF
     - 88,631,462 bytes (final)
     - equal byte for byte
   * - Top GDS
     - 184,040,580 bytes
     - same size, differs from byte 18 (the time stamp)
   * - Scan
     - 15,486 flops in 8 chains (partition); chains 32 to 35 of 484, 4,013, 4,013 and 4,011 flops (top)
     - the same; no flop without a scan twin at either level
   * - Top ECO
     - 10 slew and 14 hold buffers
     - 10 slew and 14 hold buffers

The sign-off runs of the same layouts, part-signoff-7 and top-signoff-11 (runs/part_signoff.rst and
runs/top-route.rst), therefore stand for these ones.
