Project checks
==============

Sign-off measures most of the targets in the requirements, but not all of them. A few short scripts of our own cover
the rest. Each one prints a ``PASS`` or ``FAIL`` line and exits non-zero when a limit is missed. It also fails when it
cannot run, for example when an input file, tool, report section or figure is missing, a report line cannot be
parsed, the tool crashes or the time-out (30 minutes) runs out. A check never passes quietly. Every check below was
run once on a bad input to see it fail, and the lines it printed are given.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Limit
   * - Scan shift simulation
     - ``make scan-shift``
     - every chain reproduces its input after exactly its length
   * - Idle power
     - ``make idle-power``
     - idle standard-cell power at most 15% of full load
   * - Flat timing
     - ``make flat-timing``
     - setup and hold slack of at least 0 in every mode and corner, partition clock spread at most 37 ps
   * - Floorplan and scan targets
     - ``make floorplan-check``
     - starting utilization 62% within a point, no cell in a macro halo, pins on their edges in pipe order, macro
       orientations of the plan, every chain end on a scan flop, no plain flop left, routing layers of the level,
       no cell name in the flow or ECO that the kit set-up did not produce
   * - SLVT share
     - ``make slvt-check``
     - at most 35% of standard cells, taps and fill aside
   * - Four-state reset
     - ``make xcheck``
     - no ``key<P>_ready``, ``res<P>_valid`` or ``ring_out_valid`` unknown once both resets have acted
   * - Slack correlation
     - ``make correlation-check``
     - estimated slack after global routing within 25 ps of extracted slack on each of the 500 worst endpoints
   * - Static IR drop of the top, partitions spread
     - ``make ir-spread-check``
     - at most 2% of the supply on either rail, at the sign-off's power
   * - Hand-off constraints
     - ``make handoff-part``, ``make handoff-top``
     - each mode's hand-off constraints, read alone, give the sign-off's slack within 3 ps on the worst key input and
       the worst result (``func``) or chain end (``shift``) at SS and FF

In CI each check runs through ``scripts/own_check.sh``, which lets a failure pass only where ``signoff/pending``
lists the check's key, and fails a listed check that passes so that its row is removed.

The simulator, the router and their options are set in ``tools/checks.mk``. Outputs go to ``build/checks``.

Clock-path slew has no check of the project's own. The constraints set no limit of their own on clock paths, so the
library's 320 ps applies to every pin, and the sign-off's electrical check reads slew at every pin, those of each
clock tree included, at each corner in both modes; ``make signoff`` fails where one is over. On top-final-10 its five
pins over the limit lie on data nets (signoff/pending, ``mfib:electrical``).

Scan shift simulation
---------------------

This check shifts a pseudo-random sequence through every scan chain of a level's netlist and compares each
``scan_out`` with the bit that entered its chain. The partition has eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``) and the top has four of its own (``scan_in[35:32]`` to ``scan_out[35:32]``). At the top the
partitions are empty boxes, because their chains are checked at their own level.

We first read the level's DEF (the final one when it exists, otherwise the placed one) and write its netlist. Then we
walk each chain from its ``scan_in`` port, from net to ``SI`` pin and from ``QN`` to the next net, through any buffers
and inverters that repair put in. That gives each chain's length and polarity. An ASAP7 scan flop has only a ``QN``
output, so a chain inverts once per flop, and an inverter on the path counts once more. The walk fails if a net has
no successor or more than one, if a flop is reached twice, or if a chain ends at another chain's port.

The testbench (``tests/scan/scan_shift_tb.sv``) holds ``scan_en`` high and runs both clocks at 10 ns, which is the
``shift`` mode. It drives a new random bit into each chain at every falling edge and samples ``scan_out`` at the
same edge. After ``n`` falling edges the output must equal the input of ``n - L`` edges before (inverted when the
chain inverts), where ``L`` is the chain's length. It shifts ``2 L + 16`` cycles of the longest chain, so every
chain is compared over at least its own length. An unknown output counts as wrong.

The netlist runs from an unknown start with the kit's cell models and no timing. The kit only has RVT models, so a
copy is made under each threshold's names. In that copy registers and latches get 100 ps from clock to output, so
that a flop further down a clock buffer or gate cannot take its neighbour's new value in the same edge. This race was
not seen on our netlists with zero-delay models, but it is a known hazard of zero-delay simulation.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level and input
     - Chains and lengths
     - Polarity
     - Result
   * - ``mfib_part``, final DEF
     - 7 of 1,934 and 1 of 1,928 flops (15,466 in all)
     - non-inverting
     - pass, every bit correct
   * - ``mfib``, placed DEF
     - 531 (ring clock) and 3 of 3,049 (core clock), 9,678 in all
     - inverting
     - pass, every bit correct

Every scan flop of both levels sits on a chain. Each run takes under a minute.

Seen to fail
~~~~~~~~~~~~

We removed the ``SE`` connection of one flop
(``lanes[0].present.u_lane.walk[10].u_level.read_best[1]$_DFF_P_``) from a copy of the placed partition DEF. The walk
still finds the chain, but the flop floats its scan enable, and the simulation fails::

   scan_shift: chain 4 cycle 1768: scan_out x, expected 1
   FAIL scan_shift chain 4: 1767 flops, 932 of 1783 bits wrong
   FATAL: .../tests/scan/scan_shift_tb.sv:64: FAIL scan_shift: 932 bits wrong
   FAIL scan_shift mfib_part: simulation ended with 1

With one ``SI`` connection removed instead, the walk stops before the simulation::

   FAIL scan_shift: chain 7: 0 successors after 1102 flops on net _00001_
   FAIL scan_shift mfib_part: chain walk ended with 1

A chain table with chain 0 one flop too long gave ``FAIL scan_shift chain 0: 1768 flops, 882 of 1784 bits wrong``,
and a DEF that does not exist gave ``FAIL scan_shift: cannot read .../missing.def``.

Idle power
----------

The idle target compares standard-cell power with clocks running and no keys against the power at full load. Both
come from the testbench's workload run (``+test=workload +seed=8`` at 0.7407 ns), which prints the two windows as
FIGURE lines. In the busy window (``busy_start_ns`` to ``busy_end_ns``) every pipe takes a key in every cycle and no
table is written. In the idle window (``idle_start_ns`` to ``idle_end_ns``) the clocks run and no key is offered. Each
window is 2,000 cycles long. Macros are left out, because their power does not depend on the lanes' clock gates.

The activity comes from a simulation of the same netlists that are analysed. The testbench runs unchanged, and a
configuration (``tests/power/power_cfg.sv``) puts the partition's final netlist in ``u_part0`` and the top's latest
netlist around it. The other three partitions stay RTL. The steps are:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``idle-power-netlist``
     - writes each level's netlist with plain names, and lists the driver pin of every net
   * - ``idle-power-sim``
     - runs the workload once to get the windows, then again with ``tests/power/power_dump.sv`` to dump the nets of
       ``mfib_tb.dut`` and ``mfib_tb.dut.u_part0`` over both windows, and cuts ``busy.vcd`` and ``idle.vcd`` out of
       the dump
   * - ``idle-power-part``
     - analyses ``u_part0`` from the two dumps (figure ``idle_power_pct``)
   * - ``idle-power-top``
     - analyses the top's own cells and adds four times the partition's standard cells (figure
       ``idle_power_block_pct``)

``make idle-power`` runs them all. Both levels must stay at or below 15%.

Plain names are needed because the VCD reader takes the dots and brackets of the synthesized names as hierarchy and bus
bits. Every character other than letters, digits and underscores becomes an underscore, except on nets that connect
to ports. Those keep their names, because a renamed port net is written apart from its input port and floats in
simulation. With the port nets renamed too, every data input of the partition floated, no data toggled, and the busy
window looked far quieter than it is. To catch that, the check now fails when the busy window shows no switching in
combinational cells.

We need two runs because the dumping module slows the simulator about ten times, even before it dumps. The first
run, without it, gives the FIGURE lines. The second run dumps from 1 ns before each window to 1 ns after it, and stops
with ``$fatal`` unless ``busy_window`` and ``key_valid`` show the same course at each window's edges. The dump holds
nets only, to keep it small. The power analysis reads pins, so each net that has a driver is given its driver pin as a
second name in the cut dump's header. Each load then takes its driver's activity. We compared this with a dump of
every cell pin of the partition over the busy window, and the three group totals matched within 0.1%.

The analysis reads each level's own DEF and SPEF, gives the names the same plain form, and reads the two dumps at the
typical corner. It fails if fewer than 99% of the drivers (input ports and output pins on nets) take their activity
from the dump, so a dump of another netlist cannot pass. Where no SPEF is given, parasitics are estimated from the
placement.

Results
~~~~~~~

On the routed top, with its clock tree by region and the parasitics that the flow extracted, ``make idle-power``
gave:

.. list-table::
   :header-rows: 1

   * - Top
     - ``mfib`` own cells, busy
     - ``mfib`` own cells, idle
     - Block with four partitions, busy
     - Block, idle
     - Idle share
   * - top-final-1
     - 40.26 mW
     - 37.73 mW
     - 290.22 mW
     - 48.19 mW
     - 16.6%
   * - top-final-4
     - 39.27 mW
     - 36.85 mW
     - 289.23 mW
     - 47.30 mW
     - 16.4%
   * - top-gate-2 (trial with clock gates on the punt lanes, branch ``punt-gates``)
     - 36.06 mW
     - 29.21 mW
     - 286.02 mW
     - 39.67 mW
     - 13.9%
   * - top-gate-8 (clock gates on the punt lanes, M7 pairs every 7.2 um)
     - 35.83 mW
     - 28.88 mW
     - 285.79 mW
     - 39.34 mW
     - 13.8%
   * - top-gate-9 (top-gate-8's route, ECO hold repair on missing ends only)
     - 35.82 mW
     - 28.88 mW
     - 285.78 mW
     - 39.34 mW
     - 13.8%
   * - top-final-13 (four north rows, a tenth of each layer held back at global route)
     - 36.21 mW
     - 29.06 mW
     - 286.17 mW
     - 39.51 mW
     - 13.8%
   * - top-final-15 (the clock H on double spacing, the tree builder's spacing on fewer nets)
     - 36.17 mW
     - 29.04 mW
     - 286.13 mW
     - 39.50 mW
     - 13.8%

Without clock gates (top-final-1 and -4) the block missed the 15% limit by 1.4 points. The partition stays at 4.2%
(62.49 mW busy, 2.61 mW idle). Nearly all of the top's own power went on in the idle window: its 12,039 core-clock
registers had no clock gate, and with the tree and its delay chains (about 230 chain buffers that balance the regions
to the partitions) their clock power was most of the 36.8 mW. The cause was structural, and the remedy is in the RTL:
clock gates on the units' registers, with the tree then built for the gated branches. The run took 26 minutes on two
threads, and 21 minutes on three for top-gate-9.

An instance-by-instance reading of top-final-4's idle window put the top's own clock tree at 13.5 mW (the region
delay chains 2.9 mW of it), the punt lanes' FIFO slots at 5.8 mW, the counters at 5.7 mW, the statistics at 3.3 mW,
the key stage at 2.3 mW and the punt lanes' event registers at 1.3 mW. The trial top-gate-2 gates the punt lanes'
event registers and slots 16 bits at a time (280 gates, each driving its registers as a leaf of the east column's
tree): the block's idle share falls to 13.9%, within the limit. With the scan enable's tree built by location, the
gates' own clock regions and a grid that global route can pass (runs/top-route.rst), the gates are part of the flow
from top-gate-8 on, and the routed block reads 13.8% (PASS).

The figures below come from ``make idle-power`` on commit b6a5656 (reset by region, key stage, two-level punt
queue): the partition of part-final-25 with its extracted SPEF, and the top of top-place-26, placed, with parasitics
estimated from the placement and no clock tree. The windows of the gate-level run were 20,130.0 to 21,612.0 ns and
33,250.5 to 34,732.5 ns, and the run passed with 140,120 results checked.

.. list-table::
   :header-rows: 1

   * - Level
     - Busy, standard cells
     - Idle, standard cells
     - Idle share
     - At 1ff7aa3
   * - ``mfib_part`` (``u_part0``)
     - 62.49 mW
     - 2.61 mW
     - 4.2%
     - 2.6%
   * - ``mfib`` own cells
     - 29.04 mW
     - 26.73 mW
     - 92%
     - 80%
   * - ``mfib`` with four partitions
     - 279.00 mW
     - 37.18 mW
     - 13.3%
     - 10.0%

The block's share rose by 3.3 points, 2 of them from the top's own cells. The key stage's 776 registers in the west
column have no load enable and no clock gate, so they clock in both windows, and the punt queue's per-lane registers
grew with its two arbitration levels. Inside the partition the idle power rose from 1.65 to 2.61 mW with the lane
reset registers and the hold buffers of the key inputs. The block stays under 15%, but a clock tree at the top will
add to both windows, and the earlier estimate of 1.6 points for it would leave about 0.1 point to spare. Gating the key
stage's data registers by the pipe's valid is the obvious saving.

The earlier run, at commit 1ff7aa3, is described below.

Both dumps gave activity to 65,011 of 65,303 drivers in the partition and 50,642 of 51,030 at the top. In the
partition the 292 left are exactly the output port bits, which are dumped as whole buses. The 388 left at the top were
not examined. The macros took 128.0 mW busy and 4.38 mW idle in the partition.

Most of the idle power is the top's own. Its core-clock registers (about 9,650) have no clock gate, and their
internal power is still 16.6 mW in the idle window, against 17.0 mW busy. The four partitions are taken as four copies of ``u_part0``. In the busy window
every pipe carries the same load, and the mirrored partitions have the same netlist.

Some of the top is not counted yet. Its register clock net (``core_clk_top``, 9,682 loads) has no tree and no wire
capacitance before clock tree synthesis, so only its 3.5 to 4.7 pF of pins are charged. A tree that adds 5 mW to both windows
would raise the block's share to 11.6%. The top's parasitics are estimated, and glitches are not counted at either
level. The three RTL partitions are not analysed.

The netlist step takes a few seconds a level. The first simulation run takes under a minute and the dump run about
6 minutes, so ``idle-power-sim`` took 7 minutes in all. The analysis took 3 minutes for the partition and 10 for the
top.

Seen to fail
~~~~~~~~~~~~

With the two dumps swapped, the partition check printed::

   idle_power: busy window, standard cells 1.645 mW, macros 4.383 mW
   idle_power: idle window, standard cells 62.588 mW, macros 128.006 mW
   FIGURE idle_power_pct 3805.8
   FAIL idle_power: idle power is 3805.8% of full load, above 15.0%

The same dumps read against the placed partition DEF gave
``FAIL idle_power: busy: only 96.3% of drivers have activity from the dump``. A missing dump gave
``FAIL idle_power: .../none.vcd is missing or empty``. A window that reaches past the end of the dump gave
``FAIL idle_power: w.vcd stops before the busy window ends at 450 ps`` in a test of the cutting step.

Flat timing
-----------

This check times the top and all four partition copies as one flat design, so that paths that cross a partition's
boundary see the real cells and wires on both sides. It reads the netlist of each level that the sign-off wrote from
its layout, links ``mfib``, then reads the top's SPEF and the partition's SPEF once for each of ``u_part0`` to
``u_part3``. It sets up two modes (``func`` and ``shift``, from the top's SDC files) and two corners (slow and fast), so
there are four scenes. The slow scenes read the sign-off's SS extraction of each level and the fast scenes its FF
extraction, so it follows a sign-off run of both levels (in CI, the runs of ``layout-part`` and ``layout-top``). Up to
top-final-10 it read the flow's own extraction, one for both corners. Clocks are propagated.

For every scene it reports the worst setup and hold slack of each path group. For the slow and fast corners in
``func`` it reports the clock arrival at each partition's clock pin (taken at the loads of the pin's net inside the
copy, which sit beside the pin), the mean arrival at that copy's registers, and the spread of those means across the
four copies. The spread must stay within 37 ps, which is the skew allowed between port registers. A driver with loads
but no parasitics fails the check, and so does a partition copy that is not linked to the netlist.

Results
~~~~~~~

``make flat-timing`` on the routed tops (partition of part-final-25 in each copy):

.. list-table::
   :header-rows: 1

   * - Top
     - Worst setup
     - Worst hold
     - Partition spread
     - Verdict
   * - top-final-2, before the fix below
     - +20.6 ps (slow, ``func``)
     - -79.5 ps (slow, ``shift``)
     - 0.1 ps
     - FAIL, and the fast corner had no wires
   * - top-final-2
     - +20.6 ps (slow, ``func``)
     - -9.8 ps (fast, ``shift``)
     - 0.1 ps
     - FAIL: scan hops in the punt queue
   * - top-final-3 (hold ECO at a 4 ps margin on the flow's extraction)
     - +11.9 ps
     - +4.1 ps
     - 0.1 ps
     - PASS
   * - top-final-4 (hold ECO at 8 ps on the sign-off's extraction)
     - +6.7 ps
     - +8.3 ps
     - 0.1 ps
     - PASS
   * - top-final-7 (abstract with its edge band's cuts, ECO with halfway slew buffers)
     - -24.8 ps (``res3_data[23]``)
     - +8.8 ps
     - 0.2 ps
     - FAIL, listed
   * - top-final-9 (ECO slew by repair_design net by net, 45 ps of setup kept)
     - -21.5 ps (``res3_data[23]``)
     - +9.6 ps
     - 0.2 ps
     - FAIL, listed
   * - top-eco-2 on the sign-off's extraction (hold buffers BUFx4 and up)
     - -16.4 ps (``res3_data[31]``)
     - +1.2 ps
     - 0.1 ps
     - FAIL, listed
   * - top-final-12 on the sign-off's extraction (M7 pairs every 7.2 um)
     - -5.0 ps (``key6_ready``)
     - +8.4 ps
     - 0.1 ps
     - FAIL, listed
   * - top-gate-8 (clock gates on the punt lanes), ECO padding ends that meet hold
     - -10.1 ps (``res4_data[24]``)
     - +2.4 ps
     - 0.1 ps
     - FAIL
   * - top-gate-9, ECO hold repair on the ends that miss only
     - +19.1 ps (``res5_data[35]``)
     - +3.1 ps
     - 0.1 ps
     - PASS
   * - top-final-13 (four north rows, a tenth of each layer held back at global route)
     - +28.6 ps (inside the partitions, lane 0's level 10 ``best_offset[2]``)
     - +8.3 ps
     - 0.2 ps
     - PASS
   * - top-final-15 (the clock H on double spacing, the tree builder's spacing on fewer nets)
     - +28.6 ps (inside the partitions, lane 0's level 10 ``best_offset[2]``)
     - +8.4 ps (``u_stats.word_select[239]`` in shift)
     - 0.2 ps
     - PASS

On top-final-4 the partitions' clock pins see the clock at 303.5 ps at SS and 204.6 ps at FF, their registers at
543.4 and 367.0 ps, and the top's 12,039 core-clock registers at 562.7 and 383.3 ps on average. Each run takes about a
minute.

From top-final-5 on, one result port misses: two BUFx2 hold buffers that the ECO puts at the partition's result pin
drive the 19.6 fF wire to the output buffer. The flow's own extraction, which this check reads, puts that path 40 ps or
more behind the sign-off's, whose slack check passes on the same layouts (setup +33.0 ps on top-final-8). Keeping
45 ps of setup in the ECO did not clear it (top-final-9). The miss stands in signoff/pending as ``flat_timing``.

On the sign-off's extraction the miss stays, so the flow's extraction was not its cause. With the ECO's hold buffers
at BUFx4 and up (commit 8a874fa, run top-eco-2 on top-final-10's route), ``res3_data[31]`` misses by 16.4 ps at SS and
hold is +1.2 ps at FF in ``shift``: the partition's result register launches at 612.5 ps, 20 ps after the time that the
partition's Liberty view gives at its pin, and three hold buffers add 120 ps before the output buffer. The sign-off,
which times the partition by that view, reads setup +33.0 ps on the same layout. On top-final-12 the worst are
``key6_ready`` (-5.0 ps) and ``res4_data[9]`` (-4.7 ps). Flat, the port budgets count from the mean arrival over every
register of the block, most of them the partitions' (564 ps at SS), while the top's own registers are clocked at 588
ps. The sign-off counts its mean over the top's own registers and reads +19.0 ps (top-signoff-4).

Those ports' paths ran through hold buffers that they did not need. On top-gate-8, ``res4_data[24]`` missed by 10.1 ps
behind three of the ECO's hold buffers (132 ps at SS), and before the ECO the port held hold by 48.5 ps at FF: the
router's hold repair pads ends that meet the margin as well as those that miss it. With the ECO's repair kept to the
ends that miss (top-gate-9), the check passes with setup +19.1 ps and hold +3.1 ps, and the top's own registers are
clocked 12.7 ps after the partitions' at SS (582.0 against 569.3 ps).

The check had a fault that its first run on a routed top showed. It read the parasitics before it defined its four
scenes, and the first scene replaces the default one, so only that scene had wires: the fast corner read the clock at
the partition pins at 108.8 ps, and hold at -81.7 ps. The check now reads the parasitics again once the scenes stand.
Its own test for drivers without parasitics did not catch this, because it looks at the current scene only, which is
a weakness that stays: a scene without wires would still pass that test.

Seen to fail
~~~~~~~~~~~~

With no final netlist of the top in place, ``make flat-timing`` printed::

   FAIL flat_timing: TOP_NETLIST .../results/asap7/mfib/base/6_final.v is missing or empty
   FAIL flat_timing: ended with 1

On top-final-2 it printed ``flat_timing: over the limit: fast_shift hold core_clk -9.81`` and
``FAIL flat_timing: 1 limits missed``.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.tcl`` reads a level's placed DEF, its synthesized netlist and its flow settings. The
starting utilization is the synthesized netlist's standard-cell area, each flop at the size of its scan twin, over the
core area that macros, partitions and their halos leave free. It must lie within a point of 62%. The placed figure is
printed too and may not pass 80%. The check also holds every other target of the floorplan: no standard cell centre in
a macro halo, every signal pin on its edge (keys and writes west, results and events east, ring north, clocks, resets
and scan south) with the keys in pipe order at the top, the node macros of each level in MY and R0 (even levels) or
R180 and MX (odd levels) and ``u_part1`` and ``u_part3`` in MX, each chain's ends on a scan flop through any buffers,
no plain flop left, ``FLOOR_UTILIZATION`` at 0.62, and no wire above the level's top routing layer (M6 in the
partition, M7 at the top).

Cells that the flow chooses by role (tree, chain, port, scan enable, slew, hold and fill cells and the scan twins) come
from the kit set-up (design plan, Generated set-up). The check reads every line of each level's flow scripts and
settings, the top's ECO among them, outside comments, and fails on a cell name that the set-up did not produce and on
a name built from a stem and a variable or a wildcard.

It was seen to fail on the placed partition with the level 0 macro of lane 0 turned to R0 and ``MAX_ROUTING_LAYER``
set to M7 in a copy of the settings::

   FAIL: MAX_ROUTING_LAYER is M7, the level routes up to M6
   FAIL: lanes[0].present.u_lane.walk[0].u_level.u_ram.u_macro is R0, not MY
   FLOORPLAN CHECK FAIL: 2 findings

On the placed top of commit 292043a with ``FLOOR_PORT_BUFFER`` set to ``BUFx16f_ASAP7_75t_R`` in a copy of the
settings, which adds area at every port, it printed::

   FAIL: region west starts at 70.4% of its rows, over 70%
   FIGURE start_utilization_pct 63.8 (7891 um2 of cells and port buffers in 12375 um2 of rows, ...)
   FAIL: starting utilization 63.8% over the top's rows is not within 1 point of 62%

On the top's flow files and set-up of commit 292043a, which named the chain buffer and built the scan twins, the
slew cells, the barred hold buffers and the ECO's fill from stems, it printed ten findings, among them::

   FAIL: eco_hold.tcl:80 builds the cell name BUFx12f_ASAP7_75t_$vt instead of taking it from the set-up
   FAIL: scan_swap.tcl:23 builds the cell name SDFHx${drive}_ASAP7_75t_$vt instead of taking it from the set-up
   FAIL: stages.mk:25 names BUFx12_ASAP7_75t_SL, which the set-up did not produce
   FLOORPLAN CHECK FAIL: 10 findings

SLVT share
----------

``scripts/slvt_share.tcl`` counts the ASAP7 cells of a netlist or DEF by threshold flavour, taps and fill aside, and
fails above the limit. On a two-cell netlist with one SLVT inverter it printed ``FAIL: SLVT share 50.00% is over 35%``,
and on a netlist with no cell it stopped with ``no ASAP7 cell found``.

Four-state reset
----------------

``tests/xcheck/mfib_xcheck_tb.sv`` runs the top's RTL in four states from unknown registers, holds both resets for
their minimum lengths, and then samples the control outputs for 400 core cycles idle and after a ring read. With
``+skip_resets`` (neither reset applied) it printed ``XCHECK FAIL: 440 samples with an unknown control output``.

Slack correlation
-----------------

``scripts/correlation.tcl`` pairs the 500 worst setup endpoints of the report written after global routing with the
same endpoints timed on extracted parasitics, and takes the largest difference. Its failures on bad inputs (a missing
report, a report with hold paths only, a truncated report, all slacks shifted by 30 ps) are in the partition's routing
record.

Static IR drop with the partitions spread
-----------------------------------------

The sign-off's drop analysis gives a hardened block its own run's power, and draws all of it at one node near the
block's middle. On top-signoff-3 every partition's 182 mA entered its M6 straps under the one M7 strap at x 304.4 um,
and each M8 strap carried 14 mA towards that column, so the sign-off read 8.70% on VDD. In the layout, a partition's
current enters at every crossing of a top M7 strap with its M6 straps. ``scripts/ir_spread.tcl`` solves the top's grid
with that current path, and stands in for the sign-off's item, which stays in signoff/pending.

It runs in two steps. The first reads the top's final DEF, puts a slice cell over each of the 19 strap pairs of each
partition in columns of 5.4 um, and gives each slice the power of the partition's cells and memories beneath it, from
the partition's sign-off power report with the memories' added power from its limits. The sum must equal the
partition's own figure within 1%. The second reads that database, sets each layer's sheet resistance from the
platform's resistance per micron at the layer's minimum width (M8 and M9, for which the platform gives none, take M7's),
gives the top's cells the power of the top's sign-off report, and solves each rail from the block's M9 pins at 0.7 V.
``make signoff`` runs it after both sign-off runs (``ir-spread-check``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off, one node a partition
     - This check
     - Worst place
   * - top-final-7 (M7 pairs every 10.8 um)
     - 8.70% VDD, 7.87% VSS (top-signoff-3)
     - 2.12% VDD, 2.00% VSS (FAIL)
     - rails of the reset's east stop in the middle gap, 3 to 4 um from their via stack
   * - top-final-12 (M7 pairs every 7.2 um, region drivers on a strap)
     - 7.46% VDD, 6.90% VSS (top-signoff-4)
     - 1.23% VDD, 1.36% VSS (PASS)
     - rails of the reset's west stop
   * - top-gate-9 (clock gates; in the pair channels' rows stacks at two of every three pairs)
     - 7.46% VDD, 6.90% VSS (top-signoff-6)
     - 1.80% VDD, 1.54% VSS (PASS)
     - a delay chain buffer of the pair01 channel's region ``segment3`` at x 103.4 um
   * - top-final-13 (four north rows)
     - 7.46% VDD, 6.90% VSS (top-signoff-7)
     - 1.72% VDD, 1.71% VSS (PASS)
     - delay chain buffers of the pair23 channel's regions ``segment3`` (x 103.0 um) and ``reset`` (x 297.4 um)
   * - top-final-15 (the clock H on double spacing)
     - 7.46% VDD, 6.90% VSS (top-signoff-8)
     - 1.72% VDD, 1.73% VSS (PASS)
     - a delay chain buffer of the pair23 channel's region ``segment3`` (x 102.8 um)

With each partition's power drawn at its middle again, as the sign-off draws it, the check read 8.69% on VDD and 7.87%
on VSS on top-final-7, which matches the sign-off's figures and shows that the current model is the only difference.
That run also serves as its failing case, and printed ``FAIL ir_spread: worst drop 8.69% over the limit of 2.00%``.
On top-final-7 with the spread model it printed ``FAIL ir_spread: worst drop 2.12% over the limit of 2.00%``. The check
does not judge current density, and the partitions' own drop inside their straps is the partition's sign-off's (0.80%
of its 1% in part-signoff-3).


Hand-off constraints
--------------------

The hand-off constraints must read the same in chip integration's own timing session as the project's constraints
do in the sign-off. Our constraints count every port budget from the mean clock arrival at the level's registers,
through the sign-off command's SDC helper and a variable that says the tree is built. The hand-off copy of each
mode is written by ``scripts/handoff_sdc.tcl`` to stand alone. It holds the mode's file and the common file in one,
propagates the clocks, and names the reference register of each clock in place of the helper.

The sign-off takes, at each corner, the register whose clock arrives nearest the mean there, midway between its early
and late arrival. One file serves every corner, so the script reads the final DEF with the sign-off's extraction at
SS, TT and FF and names the register whose early and late arrivals come nearest those of the sign-off's registers at
SS and FF. At the top's core clock in ``func`` the sign-off takes two registers of the punt queue at SS and FF, and the
nearest one register comes within 2.25 ps of both. Every other reference comes within 1.45 ps (the top's core clock
in ``shift``) or 0.32 ps.

``scripts/handoff_sdc_check.sh`` then reads each hand-off file in OpenSTA with only the hand-off netlist, the SPEF of
the corner and the libraries, and first makes sure that nothing of the helper is defined. It compares the worst
setup slack at SS and hold slack at FF from the key inputs and to the results (the chains' ends in ``shift``, where
results are not timed) with the same figures in an OpenROAD session that reads the final DEF and the project's
constraints as the sign-off does, one corner at a time. A difference over 3 ps fails. The two references also part
from a capturing register's clock path at different points of the tree, so even where their arrivals match within
0.24 ps the slack moved by 0.59 ps (the partition's ``func`` at SS).

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Largest difference, SS and FF
     - On the hand-off of commit 292043a
   * - ``mfib_part`` ``func``
     - 0.59 ps, 0.34 ps
     - 17.76 ps, 45.26 ps
   * - ``mfib_part`` ``shift``
     - 0.16 ps, 0.23 ps
     - 29.17 ps, 28.42 ps
   * - ``mfib`` ``func``
     - 1.62 ps, 0.84 ps
     - 86.88 ps, 16.25 ps
   * - ``mfib`` ``shift``
     - 0.46 ps, 1.23 ps
     - 80.16 ps, 11.05 ps

The hand-off of commit 292043a copied the project's files, which source the helper and leave the budgets at the clock
port when the variable is not set. The check failed on it with 8 of 8 slacks apart at the top and 7 of 8 in the
partition, for example::

   handoff_sdc_check mfib func SS input: hand-off 145.12 ps at g_key[4].key_data_q[1]$_DFF_P_/D, sign-off 58.24 ps at g_key[4].key_data_q[1]$_DFF_P_/D, differ
   FAIL handoff_sdc_check mfib: 8 of 8 slacks differ by more than 3.0 ps or are missing

The check covers the two worst paths of each kind, not every port. Figures are from handoff-1 on the layouts of
top-final-16 and part-final-26.
