mfib_part lane reset registers and slack correlation
===================================================

Each lane now takes ``core_rst`` through three register stages on the ungated clock
(``reset_centre``, then ``reset_west``, ``reset_east`` and ``reset_gate_pad``, then the
``reset_group``, ``reset_gate``, ``reset_input`` and ``reset_result`` registers), in place of the
inverter chain behind ``lane_reset``. The chain is gone from the worst paths, but part-final-7,
the first layout of this RTL, still failed the correlation check at 99.6 ps. We traced its worst
endpoints to two causes in the global-route step and changed that step. part-final-25 passes at
21.3 ps with setup and hold met on extracted wires and no routing violation.

What the estimate got wrong
---------------------------

Nothing changes in the netlist between the global-route report and the extraction, so every
difference lies in the wires. On all three worst endpoints of part-final-7 it sat on long legs
(60 to 100 um, mostly M6) behind small drivers whose edges were 110 to 160 ps slow.

``walk[2].u_level.key_out[92]`` (+99.6 ps). The top key bits pass each level as a plain shift
register, so nothing holds a hop together. In part-final-7 ``count_key[92]`` was placed at
x = 187 um and ``key_out[92]`` at x = 471 um, both in the bottom row, and repair turned the hop into
five inverters. Two of its legs ran along the die edge at y = 0.4 to 1.0 um, inside the 1.08 um
margin below the rows. The load and edge of their drivers:

.. code-block:: text

   estimate   20.7 fF  121 ps  rebuffer6555/Y (INVx3_ASAP7_75t_R)   extracted  11.8 fF   79 ps
   estimate   23.4 fF  116 ps  rebuffer7030/Y (INVx2_ASAP7_75t_L)   extracted  15.5 fF   81 ps

``lanes[0].u_gate.u_cell/ENA`` (+79.7 ps). The enable ORs ``reset_gate`` with ``accept`` and
``idle_count``, which sit at the input stage, and the placer put the cone and ``reset_gate`` there
(x = 76 um) rather than beside the gate (x = 299 um). The enable then crosses 220 um on a BUFx2
and an AND2x2 (24.3 against 15.1 fF and 18.4 against 12.8 fF, part of the first in the margin).

``lanes[1].u_lane.input_write_data[46]`` (+53.3 ps). The write bit runs from its south pin over
four legs of 61 to 76 um in the band above the margin, behind a port buffer, a hold buffer and a
slew buffer (all BUFx2) and an INVx3. The estimate put 20 to 60% more wire capacitance on each.

Two effects add up here. The margins below and above the rows hold no cells, rails or M6 straps, so
a wire along the edge there has little beneath it and few neighbours. The extraction gives it
about 0.11 to 0.17 fF/um, while the estimate prices it like a wire over the rows (0.21 fF/um).
Inside the bands the estimate is right on average, but a single net scatters by about 30% because
the estimate cannot know which neighbouring tracks the detailed router fills. Behind a small driver
with a slow edge either error becomes 10 to 30 ps a leg. Wire capacitance of part-final-7's nets of
over 40 um that run mostly on M6, estimate over extraction:

.. list-table::
   :header-rows: 1

   * - Where (part-final-7)
     - Nets
     - Median
     - 95th percentile
     - Largest
   * - South and north margins
     - 27
     - 1.17
     - 1.70
     - 1.80
   * - Bands of rows above and below the macros
     - 227
     - 1.01
     - 1.30
     - 1.62
   * - Over the macros and in the channels
     - 186
     - 1.05
     - 1.34
     - 1.54

Changes
-------

Both changes are in the new hook before global routing (``flow/mfib_part/grt_pre.tcl``).

M2, M4 and M6 are closed over the south and north margins, with 1 um kept open either side of
each south pin, where the router reaches the M5 pins with M4 jogs. Without these gaps part-final-20
left three M4 shorts at ``wr_data[40]``, ``wr_data[41]`` and ``scan_in[5]``. The east and west
margins stay open, since the key and result pins are on M4 and the vertical wire there is 1.3 mm
of short stubs.

Drivers of long legs on near-critical paths are sized up. A driver whose net has at least 5 fF of
wire (``LONG_LEG_WIRE``), whose edge is over 80 ps (``LONG_LEG_SLEW``) and whose worst path is
within 150 ps of failing (``LONG_LEG_SLACK``) steps to the next drive of its own family, for up to
three passes on the placement estimate, before the cells are legalized. The repair at global route
also sizes cells down for area, so they are marked do-not-touch until ``grt_post.tcl`` has written
the endpoints, and then released. In part-final-25 that was 251 cells: 122 inverters, 80 buffers
(14 of them hold buffers), 24 scan flops and 25 other gates.

Results
-------

part-final-25 and part-final-26 share their netlist, placement and tree (the databases up to the
tree are identical), so part-final-26 is the baseline for the change. Both carry the new key budget
(130 / -85 ps). Building part-final-25 again gave the same database and parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Correlation figure
     - Mean difference
     - Beyond 25 ps
     - Setup / hold, extracted
     - Cell area, cells
   * - part-final-4 (inverter chain)
     - 106.8 ps
     -
     - 9
     - +12.6 / +12.2 ps
     - 9,191 um2, 60,055
   * - part-final-7 (reset registers)
     - 99.6 ps
     - +5.0 ps
     - 12
     - +8.1 / +9.0 ps
     - 9,101 um2, 59,201
   * - part-final-26 (baseline)
     - 34.9 ps
     - +4.0 ps
     - 4
     - +7.4 / +14.4 ps
     - 9,296 um2, 61,945
   * - part-final-25 (kept)
     - 21.3 ps
     - -0.1 ps
     - 0
     - +0.7 / +10.9 ps
     - 9,122 um2, 59,701

.. code-block:: text

   part-final-25   FIGURE grt_extracted_slack_ps 21.3
                   endpoints 500, mean difference -0.1 ps, 95% within 11.7 ps, most optimistic -21.3 ps
                   0 endpoints beyond 25.0 ps
   part-final-26   FIGURE grt_extracted_slack_ps 34.9
                   endpoints 500, mean difference +4.0 ps, 95% within 18.0 ps, most optimistic -30.5 ps
                   4 endpoints beyond 25.0 ps

The worst setup endpoint of part-final-25 is ``core_rst`` to ``reset_centre`` (+0.7 ps), an input
path padded for the -85 ps hold spread. The repair at global route left it at +1.1 ps there and at
+7.5 ps in part-final-26, where the same endpoint reads +7.4 ps once extracted. Global routing ends
59 tracks over the cut capacity (2 in part-final-26) and none over the tracks. The largest
difference is now on the optimistic side, at lane 0's ``input_write_data[13]``, where the
extraction gives the port and hold buffers' nets beside the write pins 20 to 25% more than the
estimate.

The other runs, in the order made:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Figure
     - Outcome
   * - part-final-19
     - double spacing on M4 to M6 for 309 long nets within 150 ps
     - 64.2 ps
     - the nets moved to M2 and into the margins
   * - part-final-20
     - margins closed, no pin gaps
     - 43.4 ps
     - three shorts at south pins, 10 endpoints beyond 25 ps
   * - part-final-21
     - data slew limit of 100 ps in the SDC, margins closed
     - 28.6 ps
     - 11% more cell area, FF hold -5.0 ps
   * - part-final-22
     - data slew limit of 120 ps, margins with pin gaps
     - 28.7 ps
     - 10% more cell area, FF hold +0.5 ps
   * - part-final-23
     - margins and long legs on part-final-18's tree
     - 34.1 ps
     - 6 endpoints beyond 25 ps, before the new key budget
   * - part-final-24
     - long legs from an edge of 60 ps and 3 fF of wire
     - void
     - the key budget changed between its tree and its extraction

A slew limit fixes the same legs, but at 100 ps it also resizes some 6,000 drivers, nearly all on
paths with more than 150 ps of slack. We therefore size only the legs that the check and the timing
can see.

Margins and measured error by stage
-----------------------------------

The flow holds no setup margin at any stage and 18 ps of hold margin at the tree and global route.
Each stage's estimate of the 500 worst endpoints against the extracted slack of part-final-25
(placement, part-place-5; tree, part-cts-9; global route, part-route-5):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin held
     - Worst setup at the stage
     - Mean difference
     - 95% within
     - Most optimistic
     - Largest
   * - Placement, ideal clock
     - 0
     - +36.6 ps
     - -8.5 ps
     - 68.2 ps
     - -122.1 ps
     - -122.1 ps
   * - Clock tree, after repair
     - 0
     - -2.0 ps
     - +19.6 ps
     - 88.3 ps
     - -70.6 ps
     - +123.5 ps
   * - Global route, after repair
     - 0
     - +1.1 ps
     - -0.1 ps
     - 11.7 ps
     - -21.3 ps
     - -21.3 ps

A positive difference means the extraction has more slack than the estimate. Before global
routing the estimate does not bound the extracted slack. The placement has ideal clocks and none of
the hold buffers, and the tree's numbers move with the global route's own repair, so only the
global-route figure is a measurement of wires. Its most optimistic endpoint (-21.3 ps) is what a
setup margin at global route would have to cover. The check writes these figures to
``correlation_place.txt`` and ``correlation_cts.txt`` beside its own, without judging them.

Kit layer values
----------------

The layer values for estimates now come from the kit's extraction rules. The route estimates already
follow the rules themselves, so this changes them little. On part-final-18's routes the total
estimated capacitance moves by 0.03%, no net by more than 0.6 fF, and the worst estimated slack
from +3.61 ps on the platform's values to +3.59 ps. The layout itself differs from part-final-7 from
global placement on, with the same netlist, so part-final-18 (40.2 ps, 12 endpoints beyond 25 ps) has
other worst endpoints, with the same two causes.

Checks on bad inputs
--------------------

The check now also prints the 95th percentile, the most optimistic difference and the count beyond
the limit. On part-final-25's reports it exits with 1 and ``cannot read`` for a missing extracted
report, ``has no setup endpoint`` for a hold-only report, ``493 endpoints of the estimate are not
in`` for the first 12 lines of a report, and ``51.3 ps exceeds the limit of 25.0 ps`` with every
extracted slack 30 ps lower. A stage comparison with a missing report also exits with 1.

Sign-off
--------

Six groups of sign-off pass on part-final-25 (part-signoff-2), run from a copy of the partition's
sign-off configuration that points at the layout's folder. The kit has no antenna rules.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   figures: period_ns=0.7407 setup_slack_ns=0.007135 hold_slack_ns=0.008495

Not checked
-----------

DRC, LVS, power and IR drop, and the bench and equivalence groups of sign-off. The flow's hold fell
from +14.4 to +10.9 ps against part-final-26, and sign-off reads +8.5 ps. The parameters of the
long-leg step were chosen on one placement, and ``reset_gate`` still stands at the input stage
(x = 146 um in part-final-25) rather than beside its gate. Full adders (FAx1) drive their short
nets with edges near 100 ps, so a short net that the global route detours through a neighbouring
gcell row can still read 20 ps slow (part-final-23). The partition's views were not written again
for the new layout.
