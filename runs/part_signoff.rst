mfib_part, first whole sign-off
===============================

The whole sign-off ran once on part-final-4 (the partition with its write pins on the south edge),
as ``signoff run signoff/mfib_part.toml -j 6``, in 36 minutes. Every layout, timing and deck check
passed, and so did the function checks that could build. The run is not a sign-off, for five reasons.

- ``mutants`` did not build its bench, because the testbench was being extended at the time of the
  run (a syntax error in a file that has since changed). It is taken again in the next run.
- ``structure`` found 47 unread inputs, ``wr_data[127:81]``. Those node bits are reserved, the lanes
  never keep them and the top ties them low, so they are now listed under ``[[allow]]`` with that
  reason.
- ``power`` and ``ir`` passed their measurements but failed because ``signoff/pending`` still listed
  them. Both rows are removed.
- ``record`` needs a run with ``--record``, which is made once the rest passes.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 415 s
   PASS  slack        36 of 36 items passed, 495 s
   PASS  equiv        6 of 6 items passed, 728 s
   PASS  routing      6 of 6 items passed, 783 s
   PASS  crossings    2 of 2 items passed, 843 s
   PASS  bench        12 of 12 items passed, 1049 s
   PASS  coverage     3 of 3 items passed, 1113 s
   PASS  gatesim      18 of 18 items passed, 1658 s
   FAIL  ir           2 of 3 items passed, 1677 s
           fail pending/*: nothing fails under the pending row mfib_part:ir: remove the row
   PASS  drc          3 of 3 items passed, 2179 s
   SIGNOFF FAIL mfib_part (not signed off): 23 passed; failed: mutants, structure, power, ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-1
   * - Setup slack, worst corner and mode
     - +17.8 ps
   * - Hold slack
     - +8.3 ps
   * - Cell area
     - 9,190.6 um2
   * - Power on the workload, typical
     - 122.67 mW
   * - Coverage, lines and branches
     - 100% and 100%
   * - Wire length
     - 612,960 um

The equivalence check notes that 284 of 50,650 compare points rest on 20,000 random cycles rather
than a proof (the level 0 address outputs), so it is not a full proof there. The DRC and LVS run on
the GDS with the memories taken as their LEF pins, because they have no layout.

mfib_part, SIGNOFF PASS (part-signoff-3)
=======================================

The partition of commit 1b8323e (reset by region, the kit set-up, the key budget of the key stage,
the margins closed before global routing) was rebuilt in a clean checkout of that commit with
``make flow-part`` and signed off whole with ``signoff run signoff/mfib_part.toml -j 4 --record``, in
40 minutes. The layout is part-final-25's. Every check passed. ``lock`` was not applicable only
because that checkout had no locked limits beside it, and ``record`` had nothing to compare with,
since this run wrote runs/signoff.csv.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  slack        36 of 36 items passed, 496 s
   PASS  power        3 of 3 items passed, 720 s
   PASS  routing      6 of 6 items passed, 1000 s
   PASS  coverage     3 of 3 items passed, 1071 s
   PASS  bench        14 of 14 items passed, 1173 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  clocks       10 of 10 items passed, 1464 s
   PASS  gatesim      22 of 22 items passed, 1572 s
   PASS  mutants      2 of 2 items passed, 2364 s
   PASS  drc          3 of 3 items passed, 2368 s
   SIGNOFF PASS mfib_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-1
     - part-signoff-3
   * - Setup, func, SS
     - +17.8 ps
     - +7.1 ps
   * - Hold, FF
     - +8.3 ps
     - +8.5 ps
   * - Static IR drop
     - 0.87%
     - 0.80%
   * - Clock slew at a register
     - not read
     - 51.0 ps
   * - Port registers from the mean arrival
     - not read
     - 21.5 ps
   * - Mutants caught, all and control logic
     - did not build
     - 96.7% and 95.0%
   * - Cells placed, area
     - 60,055, 9,191 um2
     - 59,701, 9,122 um2
   * - Power on the workload
     - not read
     - 127.6 mW (98.0 mW of it in the memories)

Setup fell by 10.7 ps because the keys now come from a register a few um away with a -85 ps hold
budget, so every key input gets hold buffers, and the worst setup path is the core reset's input
to ``reset_centre``, padded for the same spread.

mfib_part, SIGNOFF PASS again (part-signoff-4)
==============================================

The clock gates of the top's punt lanes (``rtl/mfib_leaf_gate.v``, which instantiates the kit's
ICGx4) changed ``rtl/mfib.v`` and ``rtl/mfib_punt.v``. The partition's run simulates the top's RTL
around it, so the top's check of its levels refused part-signoff-3's report, which was older than
those files (top-signoff-5). A first run of the partition on the merged RTL stopped in bench,
coverage, mutants, gatesim and power: its bench list had neither the leaf gate's wrapper nor a model
of ICGx4. With ``model/cells/ICGx4_ASAP7_75t_R.v`` (the function of ICGx1's model) and the wrapper in
the list, ``signoff run signoff/mfib_part.toml -j 8 --record`` gave SIGNOFF PASS in 24 minutes on
the layout of part-final-25, unchanged, in the worktree of the branch that carries the gates. Every
figure that runs/signoff.csv holds for the partition came out as in part-signoff-3.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 150 s
   PASS  slack        36 of 36 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 410 s
   PASS  bench        14 of 14 items passed, 624 s
   PASS  power        3 of 3 items passed, 826 s
   PASS  ir           2 of 2 items passed, 975 s
   PASS  gatesim      22 of 22 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1430 s
   SIGNOFF PASS mfib_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +7.1 ps at SS (the core reset's input to ``reset_centre``), hold +8.5 ps at FF, static drop
0.76% on VDD and 0.80% on VSS, power 127.6 mW on the workload at TT, lines and branches 100%,
mutants 29 of 30 and 19 of 20 caught.

part-signoff-6: part-final-26 at commit f050b3b
-----------------------------------------------

The partition rebuilt with its scan twins from the kit set-up (part-final-26, final DEF equal byte
for byte to part-final-25's flow) gave SIGNOFF PASS again in 25 minutes at ``-j 7``, beside a CI
run. Its recorded figures left ``runs/signoff.csv`` unchanged: setup +7.1 ps at SS, hold +8.5 ps at
FF, static drop 0.80%, power 127.6 mW.

.. code-block:: text

   SIGNOFF PASS mfib_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

part-signoff-7: part-final-26 at commit 6566561
-----------------------------------------------

The same layout, run without ``--record`` at ``-j 7`` beside a CI rehearsal, in 22 minutes. The
check ``record`` now compares the run's figures with ``runs/signoff.csv`` (21 items, each within
2%) and passed, so 28 checks passed where part-signoff-6, which wrote the file, had 27 and
``record`` not applicable. Every figure is as before: setup +7.1 ps at SS, hold +8.5 ps at FF,
static drop 0.76% on VDD and 0.80% on VSS, power 127.6 mW, lines and branches 100%, mutants 29 of
30 and 19 of 20 caught.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1023 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mfib_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
