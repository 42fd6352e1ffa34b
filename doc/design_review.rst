Design review
=============

The design plan was reviewed before design work by reading it against the requirements, in three independent passes
that each worked concrete cases through it: ordinary operation, limits with errors and mode changes, and budgets. A
second reading of the plan and the requirements added DR-13 and DR-14. Each row below is a fault that a case showed, the
fix now in the plan, and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - VRF 3 holds only (10.0.0.1/32, 232.1.1.1). Key (3, 10.0.0.2, 232.1.1.1) matches no source prefix, but the
       group walk started from a stale best-match register and could return another VRF's route. The same held for an
       entry read after a group miss.
     - high
     - Each trie's best match carries a valid bit. No source match means no group walk, no group match means no entry
       read, and the result has ``match`` low.
     - bench ``test=routes`` (source and group misses right after hits)
   * - DR-02
     - An idle lane with its root gate closed accepts a key at edge 0. Node memory 0 must capture its address at edge
       1, but a gate enable clocked at the early root cannot see the port's valid in time.
     - high
     - The input register and accept flag sit on the ungated branch at the west end and open the gate for edge 1 over
       a full-cycle path. An idle counter keeps it open until the result has left.
     - bench ``test=idle`` (keys after idle gaps of every length, writes into idle lanes), placed gate-enable path in the partition's placement record
   * - DR-03
     - After power-up with no keys the gate enable is 0, the gate passes no edge during the core reset, and a stale
       result valid or write marker survives the reset.
     - high
     - The lane reset forces the root gate open.
     - four-state reset check (``make xcheck``), bench ``test=both_resets`` from a random start
   * - DR-04
     - The core reset asserts before edge N, and at edge N a pipe still sees ready high and hands over a key that the
       input register drops.
     - high
     - ``key<P>_ready`` falls one cycle before the lanes enter reset and rises only after they leave it.
     - bench ``test=core_reset`` (keys at every pipe around assertion and release)
   * - DR-05
     - Routes (10.1.0.0/16, 239.1.1.1) and (10.1.2.3/32, 239.2.2.2). Key (10.1.2.3, 239.1.1.1) took the /32's group
       trie, which held only its own route, and found no match.
     - medium
     - The precedence and the push rule of the design plan, section Route precedence and the push rule.
     - bench ``test=routes`` (the pushed-route example and nested prefixes), reference model's table builder
   * - DR-06
     - A core reset that asserts as a write reaches level 12 cancels it in one partition and not in another, and the
       table copies differ.
     - medium
     - The core reset reaches every lane through the same number of registers, and the bridge reports a write done only
       once it has reached every lane.
     - bench ``test=core_reset`` (a reset across a write crossing the bridge and travelling down the lanes, then lookups on all eight pipes)
   * - DR-07
     - A second write command one or two flits after the first overwrote or dropped it, and core-side requests during
       a core reset got no answer.
     - medium
     - A command that finds the bridge busy, or the core in reset, is answered ``BUSY`` or ``RESET`` at once.
     - bench ``test=writes`` (two write commands in consecutive ring cycles), ``test=core_reset`` and ``test=ring_reset``
   * - DR-08
     - A clock trunk up the centre line puts ``u_part0``'s pin about 320 um, 100 to 140 ps, after ``u_part3``'s, against
       37 ps allowed between port registers.
     - medium
     - Equal wire from the top's clock source to every partition clock pin, with partitions in pairs facing a shared
       channel.
     - top floorplan record (clock-pin wire lengths 606.3 to 607.1 um); flat timing not yet run on a routed top
   * - DR-09
     - Partitions of 630 by 96 um with 12 um channels left the top about 74,000 um\ :sup:`2` free for about 4,500
       um\ :sup:`2` of cells, about 6% utilization.
     - medium
     - The die size follows from the areas and the top's regions are sized for 62% of its cells, with no blockage.
     - floorplan check at each level; partition reshaped to 594.5 x 101.5 um (partition floorplan record)
   * - DR-10
     - With 32 (*,G) routes and 31 sources of one (S,G) each, the push needs 1,055 entry rows for 63 routes, and the
       original (*,G) row's hit bit never sets.
     - medium
     - Capacity and hit bits count entry rows, and software ORs the hit bits of a route's copies.
     - reference model's table builder (rows per copy), bench ``test=punt`` (hit bits read and cleared)
   * - DR-11
     - At the stride-2 level 6 a /32 source would need a child that cannot exist, and the same holds for a /28 group at
       level 12.
     - low
     - Levels 6 and 12 are leaves whose internal bitmaps hold the full-length prefixes.
     - bench ``test=routes`` (/32 sources and /28 groups in every table)
   * - DR-12
     - With macros flipped only left to right, each next address climbed 80 to 115 um, leaving stage C 40 to 65 ps of
       margin.
     - low
     - Alternate levels are also flipped top to bottom, so each hop is about 35 um.
     - partition placement record (stage C and memory address paths)
   * - DR-13
     - Reset does not clear the memories. A key for a VRF without routes, or any key before the tables are loaded,
       reads random power-up bits at level 0 and can return ``match`` high with an arbitrary route.
     - high
     - ``CONTROL.lookup_en``, cleared by every core reset, forces no match until set, and software writes an empty root
       to all 256 rows of node memory 0 first.
     - bench ``test=routes`` (keys before ``lookup_en`` against the models' random contents)
   * - DR-14
     - Software refills the staging registers in the ring cycle after ``WR_CMD``. If the bridge used staging as its held
       data, the core would write a mixture of two writes.
     - medium
     - The bridge copies target, row and data into its own holding register when it accepts ``WR_CMD``.
     - bench ``test=writes`` (staging refilled in the ring cycle after ``WR_CMD``)
