Design review
=============

The design plan was reviewed before design work by reading it against the requirements, in three independent passes
that each worked concrete cases through it: ordinary operation, limits with errors and mode changes, and budgets. A
second reading of the plan and the requirements added DR-13 and DR-14. The plan's second revision of the top floorplan
was read in the same way and gave TF-1 to TF-5. The second revision of the top was then read as built (RTL, constraints,
floorplan scripts and bench) against the requirements in one further pass, which added TF-6 onwards. Each row below is a
fault that a case showed, the fix, and the test or run that covers it. Up to TF-5 the fix is in the plan and built, and
from TF-6 on the fix was proposed with the fault and is marked as built where it now is. The plan's third revision
(reset by region and the top's own clock tree) was read in one more pass, which gave TR-1 to TR-4. Bench runs are named
by their plusargs.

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
     - four-state reset check (``make xcheck``), bench ``test=both_resets`` from a random start and ``test=idle_reset``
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
     - bench ``test=core_reset`` (a reset across a write crossing the bridge and travelling down the lanes, then lookups on all eight pipes) and ``test=write_landing`` (resets on each side of a write's landing edge)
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
     - top floorplan record (clock-pin wire lengths 606.3 to 607.1 um); flat timing of the routed top (top-final-4):
       the four partitions' clock pins within 0.1 ps of each other at SS and FF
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
   * - TF-1
     - The H's root and middle buffers stood in the west column. With no rows there or in the middle gap, the middle
       buffer drove about 510 um of crossbar and branches, with about 240 ps of Elmore delay and 400 to 500 ps of slew
       at the branch buffers against the library's 320 ps.
     - high
     - The middle gap keeps four rows at the H's stops only: the crossbar's west end, a stop about every 100 um and the
       clock x. The risers stand in the west column, and the root, the middle buffer, a repeater at each stop, the split
       and both branch buffers are placed BUFx16f cells that repair leaves alone.
     - top-final-4: the H's stops and branch buffers as placed BUFx16f cells; sign-off's slew and clock checks of the
       whole run (no clock pin over the limit)
   * - TF-2
     - A wire-heavy H keeps its delay at FF while the partitions' trees of cells speed up, so a top register launches up
       to about 83 ps before the partitions' mean clock. A trunk register a few um from ``wr_valid`` then misses hold by
       50 to 100 ps.
     - high
     - The partition budgets every input that a top register launches at a minimum of -85 ps (``wr_*`` at 130 ps max,
       ``core_rst`` at 300 ps max), from the 82.7 ps drop of its mean clock from SS to FF. The top delays its own
       registers at the H's root until their mean matches the partitions' at SS, and repairs hold at both corners.
     - part-final-4 and part-signoff-1 for the partition (hold +8.3 ps with these budgets). Flat hold at FF on the routed top
       (top-final-4): +8.3 ps, with the trunk registers among the endpoints; the keys are TF-6.
   * - TF-3
     - A trunk register on the write alone brought ``wr_valid`` to the lanes at E+2, where a waiting key was also
       accepted, and node memory 0 was written in the cycle that this key read it. A second register for the southern
       pair would have put lanes 4 to 7 a cycle behind lanes 0 to 3.
     - medium
     - Each trunk stage loads its four ready bits from the scheduler's write register and ``keys_hold`` at the edge that
       it loads the write, so ready is low at the ports while ``wr_valid`` is high at the partitions. Both pairs have
       one stage and no reset there, and the settle count of 43 reports done after the entry banks' write.
     - bench ``test=writes`` (route R offered on every pipe in every cycle around each bubble), ``test=core_reset`` (a
       core reset in each of 72 cycles after ``WR_CMD``, then route R on all eight pipes), ``test=workload``
       (``bubbles_per_write``)
   * - TF-4
     - Over a partition the top has only M7, so every east-west top wire runs in a channel. A pair channel with counters
       carried about 90 long wires, and at 3 um its M4 and M6 left about 20 tracks for the counters' own nets.
     - medium
     - Each channel segment snapshots its counter and sends it east as four beats of 18 bits, so the read chain is about
       20 wires. The outline script sizes each channel from its cells and a count of its long wires, and keeps rows only
       where the top places cells.
     - top-final-4: the channels of 3.78 um route with no router violation (global route overflow 674 before detailed
       routing, cleared by it)
   * - TF-5
     - The valid-and-ready gates stood in the west column. Without its rows, pipes 3, 4 and 7 entered at least 51 um
       from any row, and about 100 um of wire over a partition left about 10 ps.
     - medium
     - The west column stays at 1.62 um with rows for the valid-and-ready gates, the key port buffers and the H's
       risers. Only the write trunk left it, onto M7 over the partitions' west ends.
     - top-final-4: the column keeps 1.89 um of rows, now beside a 1.62 um band without rows for its wires; routed
       key slack met in the whole sign-off (see TF-6)
   * - TF-6
     - Keys reach the ports at 300 ps and must reach the partition by 360 ps at SS, where its key valid paths keep 13.6
       ps (part-final-4). The port buffer and the valid-and-ready gate take about 40 ps of these 74 ps. At FF the key
       ports' minimum of 0 ps counts from the top's registers, which the budgets put 82.7 ps ahead of the partitions'
       mean clock. Less the partition's own 21.1 ps of hold slack and about 20 ps through the buffer and gate, the top
       needs about 40 ps of hold buffers at FF, which cost about 80 ps at SS (2 ps for each FF ps in the partition's
       write pin record). Every key path then misses setup by about 50 ps. They close only if the spread is below about
       55 ps, and nothing has measured it on the top. The 82.7 ps is the partition's own drop, taken as if the top's
       registers kept their delay at FF, but they now hang off a chain of buffers at the H's root and speed up too.
     - high
     - Measure the spread with flat timing at FF after the top's clock tree, and set the partition's minimum input
       budgets from it. If it is above about 55 ps, register the keys in the west column (one of the five spare cycles,
       latency 44), give ``wr_*`` a second trunk stage so that the write still enters in its bubble, raise the settle
       count by one, and budget the keys like ``wr_*``.
     - built: each pipe's key is registered in the west column (latency 44) and the write trunk has two stages; bench ``test=workload`` (``latency_cycles`` 44, ``bubbles_per_write`` 1.0), ``test=writes``; key paths in top-cts-9 and top-route-1 before the change (missed by 32 to 63 ps). Routed: the key stage is clocked 75 ps early at SS, within the partition's key budget, and the whole sign-off of top-final-4 passes setup and hold in both modes at every corner; flat timing setup +6.7 ps, hold +8.3 ps.
   * - TF-7
     - The 194 trunk inputs (valid, target, row, 81 data bits and ``lookup_en`` for each pair) leave the north strip in
       one cycle, and the southern stage is about 310 um away, twice the 150 um that a top cycle may span. Under their
       M7 tracks the only rows are the two trunk boxes and the first 6.5 um of the middle gap's west stop, so repair
       chains their repeaters down the 1.62 um west column. At placement the path from ``u_bridge.command_data`` to
       ``u_trunk1.wr_data`` takes eleven buffers and misses by about 35 ps, and the global route overflows the column's
       vertical tracks beside ``u_part1`` (27 or 28 wires on 20 tracks) and the channels at the write pins.
     - medium
     - The bridge's target, row and data change only when it starts a request (edge B), and the trunk loads them at
       edge B+2. Time them as a two-cycle path from the bridge to the trunks' data registers, with that reason in the
       constraints, so that only the write valid, ``lookup_en`` and ``keys_hold`` need one cycle. Extend the middle
       gap's west stop under the trunk's M7 span (about 30 um), so that the southern pair's inputs get one repeater
       half-way, beneath their own tracks.
     - built: two-cycle paths from the bridge's command registers to the trunks' first stage, proved by ``make formal`` (trunk proof on abc pdr, with a mutated bridge seen to fail); the west stop under the trunk span holds the trunk repeaters in top-final-4, whose global route finished and whose paths from the bridge meet setup in the whole sign-off
   * - TF-8
     - The outline sizes each pair channel's rows for its cells at the common fill, which rises with the east column to
       69%, but lays the trunk and end boxes at a density of 0.5 and cuts the 12 um clock hole out of segment 2's box.
       Whether the boxes fit then depends on rounding to whole rows. For the current netlist the southern channel gets
       2.70 um, its segments get no gaps, and segment 0 runs over the end box (582.8 to 594.6 um) to 595.2 um, past the
       partition's east edge. Segment 2 starts at 75 to 76% in both channels, above the 75% up to which repair buffers
       may join it. With the 23% that repair added in the first revision, the segments would reach about 85% with no
       free rows beside them.
     - medium
     - Size each channel from its boxes: the trunk and end boxes at their density, each segment at the fill with room
       for repair, the clock hole and the gaps. Stop the outline step when the boxes do not fit. Keep the channels near
       62% rather than raising them with the east column.
     - built: the outline step lays each channel's boxes at their densities with the clock hole and the gaps, and stops
       with an error when they do not fit in 12 um (flow/mfib/outline.tcl); top-floorplan-21: both channels 3.78 um
       with 9.3 to 9.5 um between boxes, routed in top-final-4. The stop has not been seen on a netlist that does not
       fit.
   * - TF-9
     - The punt queue takes one event a cycle from the eight lane FIFOs through one round-robin mux beside the two
       memories at mid-height, so the 96-bit event keys of every lane run along the east column to it. The four northern
       lanes alone bring 384 wires past the upper memory, which blocks M1 to M4. The global route of the current
       placement overflows on about 1,800 vertical edges of the east column beside ``u_part1`` and ``u_part2``, most of
       them on ``evt_key`` of ``u_part0`` and ``u_part1``. The east band without rows is a fixed 6.48 um and does not
       follow this demand.
     - medium
     - Keep each lane's event register and FIFO beside its own event pins, and arbitrate in two levels, four lanes into
       a small FIFO at each end of the memory stack and these two into the queue, so that two 107-bit streams reach the
       memories. Order within a lane is kept and the order between lanes is already free, and the interface document
       then states the second level. Derive the east band from a count of the wires along the column, as for the
       channels.
     - built in the RTL (two-level arbitration, order within a lane kept, bench ``test=punt``; the turns' shares by the regression's ``test=punt_share``); the east band is derived from the count of wires, and with the memories against the east edge (pins west) the column routes: top-place-28 (overflow 394 against 8,796) and top-final-4 (routed, no router violation)
   * - TF-10
     - The fence script puts the whole reset unit at the clock x, while the outline sizes the middle gap's west stop and
       the region script places the synchronizer and pipeline there. From the clock x, ``keys_hold`` runs about 300 um
       along the middle gap and 100 um across a partition to each trunk stage in one cycle, and ``unit_reset`` about as
       far to the north strip, the east column and the channels' east ends.
     - low
     - Fence the synchronizer, ``stage_reset``, ``lane_reset_copy`` and the ``keys_hold`` gate at the west stop, about
       100 um from both trunk stages, and the four ``part_reset`` registers at the clock x beside the partitions' reset
       pins. Give ``unit_reset`` one more register at the clock x on its way east, which only delays the statistics
       unit, the punt queue and the counters by a cycle inside the 64-cycle minimum reset.
     - built in the RTL: every region of the top has its own reset register four stages after the synchronizer, with hop registers about every 150 um; bench ``test=core_reset``, ``test=write_landing``; placed net lengths not yet covered
   * - TF-11
     - The carry fold adds a ripple from each beat into the next, which acts only when a counter's pending carries cross
       a 16-bit boundary, and the high half is non-zero only past 2\ :sup:`32`. The bench checks every high half as zero
       and reaches neither, so a fold with the ripple tied low, which returns 0x3 for a counter of 0x1_0000_0000_0003
       read mid-carry, passes every run. No run puts a core reset into the 17 cycles of a low-half read either, whose
       channel registers have no reset.
     - low
     - Prove the counters and the fold with SBY on smtbmc z3: from any state reachable after reset, a low-half and a
       high-half read return the count at the snapshot edge, through the 16-bit, 32-bit and 64-bit wraps. Add low-half
       counter reads to the core reset sweep of ``test=core_reset``.
     - ``make formal`` (counter reads through the 16-, 32- and 64-bit wraps and the 0x1_0000_0000_0003 case, on smtbmc z3, with a fold whose ripple is tied low seen to fail); bench ``test=core_reset`` (a core reset in every cycle of low- and high-half counter reads)
   * - TR-1
     - With reset stages behind a lane's root clock gate, an idle lane's closed gate keeps the later stages in reset
       after the release. The first key then loses its valid bit, and a write that meets such a lane is lost there
       while the other lanes take it.
     - high
     - Every reset stage of a lane is clocked from the ungated branch, and a stage of its own (``reset_gate``) is the
       gate enable's only reset term, so the gate passes exactly the edges of the reset.
     - four-state check (``make xcheck``, one key a pipe after the gates have closed, and three random starts); bench
       ``test=idle_reset`` (release with every gate closed, then one key and an entry-bank write); a seeded TR-1 fault
       fails the regression
   * - TR-2
     - The H's stops arrive at 40 to 340 ps at SS, while the top's registers must be clocked near the partitions' mean
       insertion of about 600 ps, and no driver size bridges that within the 60 ps slew limit.
     - high
     - Each region's driver follows a chain of SLVT buffers in the region's rows, whose length comes from the region's
       measured mean arrival at SS.
     - top-cts-9 on a copy of top-place-16 with rows added at the new stops: every region within -11.6 to +10.6 ps of
       the partitions' registers at SS and -18.7 to +17.4 ps at FF. Flat timing of the routed top-final-4: the top's
       registers at 562.7 ps (SS) and 383.3 ps (FF) on average against the partitions' 543.4 and 367.0 ps.
   * - TR-3
     - The H's easternmost stops are at the clock x, about 300 um from the east column and the channels' east
       segments, so region nets from them run far outside their bands.
     - medium
     - The crossbar continues east of the clock x with matched stops at about 399, 498 and 591 um, and each region is
       driven from the stop at its own x.
     - top-floorplan-13 (the stops' rows), top-cts-17 on top-place-25 (legal, every register within 30 ps of the mean
       at SS and FF), top-final-4 (routed; sign-off's clock check of the whole run)
   * - TR-4
     - A 10% row reserve for the tree would put the east column and a pair channel above the 70% fill limit, or read
       62% with cells at about 52%.
     - medium
     - Utilization stays cells over rows, each band keeps rows for its own tree in proportion to its sink count, and
       the tree buffers join their region's fence before detailed placement.
     - top-floorplan-13 (each fence group keeps room for its own tree), top-cts-17 (297 tree buffers, legal, the
       fences opened only while the tree builder runs)
