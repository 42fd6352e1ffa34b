Release 1.3
===========

Release 1.3 of Tarporley-MFIB is the commit of this repository tagged ``v1.3``; release 1.2, tagged ``v1.2``, was
made from top-final-15, release 1.1, tagged ``v1.1``, from top-final-13, and release 1.0, tagged ``v1.0``, from
top-gate-9. Release 1.3 has the same layouts as release 1.2 (part-final-26 and top-final-16 equal part-final-25 and
top-final-15 in every DEF), with hand-off constraints that stand alone in any OpenROAD or OpenSTA session, and the
top's cells chosen by role from the kit set-up. Release 1.2 put the top's clock H on a
rule of double spacing and had the tree builder space fewer of its nets (top-final-15); release 1.1 started the top
at 61.3% over its rows, where 1.0 started at 59.8%, and its global route holds back a tenth of each layer's tracks in
place of a quarter. It holds the RTL and its bench, the
constraints by mode, the synthesis, scan, floorplan, power-grid, placement, clock-tree, routing and ECO scripts, the
sign-off configuration, these documents and the run records. No database, netlist, GDS or SPEF is committed: the
Makefile rebuilds them from the checkout and the installed tools (``tools/README.rst`` names the tools and versions).

Status
------

The release is made from the best routed database, and **the block is not signed off**: only SIGNOFF PASS at every
level, with every project check passing, signs it off, and the top has open items.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - State
   * - ``mfib_part``
     - SIGNOFF PASS in the whole run part-signoff-6 on part-final-26 at commit f050b3b, every figure as in
       part-signoff-5 on commit 4b2aaef (and part-signoff-3 on commit 1b8323e, rebuilt from a clean checkout).
   * - ``mfib``
     - Routed to GDS with its ECO (top-final-16, the layout of top-final-15). The whole run top-signoff-10 on commit
       7b1f503 ended SIGNOFF OPEN, every figure as in top-signoff-8 on top-final-15:
       28 checks passed, among them slack at every corner in both modes (setup +39.5 ps at SS, hold +8.5 ps at FF),
       slew, DRC over the 542 windows that it samples, routing, LVS, levels, clocks, crossings, equivalence, the
       gate-level bench, mutants (96.7%, control logic 85.0%) and coverage (99.2% of lines, 99.6% of branches). The
       open check is the static drop (``tool:`` row below).
   * - Project checks
     - Pass on top-final-15: idle power 13.8%, flat timing (setup +28.6 ps, hold +8.4 ps), the static drop with
       the partitions spread (1.73%), scan shift, the SLVT share (6.04%), the top's floorplan (61.3%), and the
       partition's correlation (21.3 ps) and floorplan (62.1%). Miss: the top's correlation.

The open items, each with its best figure, run and cause, stand in ``signoff/pending`` and in the README's list
of open items:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Item
     - Best figure
     - Cause and what limits it
   * - Static IR drop at the top (``mfib:ir``, ``tool:``)
     - 1.73% by the project's check on top-final-15; 7.46% by the sign-off's (top-signoff-8 and -10)
     - The sign-off's analysis draws each partition's 127.6 mW at one node near its middle, so all of a partition's
       current enters under the four M7 straps around that node. In the layout it enters at every crossing of a top
       M7 strap with the partition's M6 straps; ``make ir-spread-check`` models that and stands in.
   * - Global route against extraction at the top (``correlation_top``)
     - 63.3 ps, 2 of 500 endpoints beyond 25 ps, mean +5.0 ps (top-final-15; limit 25 ps); 76.6 ps with 82
       beyond on top-final-13
     - On the worst endpoint global route sends one data net round (21.2 fF against 10.4 fF extracted) and the
       capture clock in the east column's gated region comes 20 ps later than the launch. Over all registers the
       clock comes about 31 ps later on the sign-off's extraction than on the global routes (48 ps before the clock
       H's nets were spaced). Setup passes at sign-off with +39.5 ps.

Building the hand-off
---------------------

``make handoff`` builds both levels from the checkout to GDS, the top's ECO included, and collects under
``build/handoff`` for each level:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - GDS of the level (the top's with the partition's cells merged), LEF abstract
   * - Timing
     - Liberty at SS, TT and FF, each written in a session of its own corner from a copy of the constraints without
       ``set_driving_cell``; SPEF of the sign-off's extraction (one set of extraction rules serves every corner)
   * - Netlist
     - the final Verilog netlist
   * - Constraints
     - SDC by mode, ``func`` and ``shift``, each standing alone with its clocks propagated and its budgets counted
       from a named register at the mean clock arrival
   * - Manifest
     - one line for each file with its checksum and the file it was copied from, the layout database and the commit

On the release's layouts (part-final-26 and top-final-16), ``make handoff-part handoff-top`` wrote the top's own
views, extracted both levels, wrote the constraints of each mode to stand alone and collected 11 views and a manifest
for each level in 26 minutes at commit 4349a71 (handoff-1). Read alone, the constraints gave the sign-off's slack
within 1.62 ps on the worst key input and result of each mode at SS and FF.

``make signoff`` rebuilds every level from a clean checkout and runs the sign-off command on the partition and
then the top, the proofs, the project's checks, idle power and the static drop with the partitions spread. On
this machine the partition's flow took 4 minutes and the top's 20 minutes at 8 threads from the views to the
extracted top with its ECO (top-final-13; top-final-15 took 17 minutes from the placement), and the whole sign-off
runs took 24 minutes for the partition at 8 cores (part-signoff-5) and 48 minutes for the top at 11 (top-signoff-8).

What the integrator must know
-----------------------------

- The memories are the kit's example views (256x128, 256x32 and 256x64), with a typical corner only and abstract
  layouts. Timing through them is derated by 10% and is an estimate. Real memories must replace them before
  tape-out, and the paths through them must then be timed again.
- The static IR-drop limit of 3% per rail is shared out as 1.0% in a partition and 2.0% at the top. The top's figure
  comes from the project's own check, not from the sign-off command, whose analysis draws each partition's current
  at one node (section Static IR drop with the partitions spread of the project checks document).
- Clocks, resets, port budgets, scan and the power pins are given in the integration notes, and the ports and
  registers in the interface document.
- Figures in this document name the run that made them; the runs are listed in ``runs/runs.csv`` with a record of
  each in ``runs/``.
