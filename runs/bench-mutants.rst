Bench: reset tests, run time and mutants
========================================

The core reset now reaches every region through its own register, and the keys are registered in the west column
(latency 44), so the reset's edges moved and are stated exactly in the interface document, section Resets. We
rewrote the bench's reset checks from that text. They no longer accept any outcome around a reset: every cycle is
checked against edge F (the first core edge that samples ``core_rst_n`` low) and edge R (the first that samples it
high again). At the same time the sign-off runs had to come down from 34.5 s at the top and 39.3 s at the partition
to under 30 s on a loaded machine, so the long sweeps moved into a regression of their own, ``make regress``.

Reset checks
------------

These hold in every run, for every core reset, the power-up reset included:

- ``key<P>_ready`` is low on all eight pipes at edges F+5 to R+6 and high at R+7. A pipe that holds a key through the
  reset has it taken at R+7.
- A key taken at F-38 or earlier gets its result. A key taken at F-37 or later gets none, and no result appears
  that no key is due for.
- A table write whose bubble came at edge T lands in all eight lanes if its memory's edge (T+3m+2 for node memory m,
  T+41 for an entry bank) is F+6 or earlier, and in none otherwise. The bench knows which, and later lookups on every
  pipe must agree with it.
- ``STATUS.core_in_reset`` reads high when the read falls between F+5 and R+6 with three ring cycles to spare, and
  low when it falls wholly outside.

The runs that aim at the resets:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``core_reset``
     - A reset of the minimum length in full traffic with punts, while STATUS, CONTROL and ``WR_CMD`` requests arrive,
       then one key on every pipe at R+7 and exact counters and punt events for those keys. Resets placed from 8
       cycles before to 63 after ``WR_CMD`` leaves, then route R read on all eight pipes. Resets across CONTROL and
       HIT reads, and across low-half counter reads (every cycle of the 17 and of the answer's way back) and
       high-half reads. After each counter read the next low and high halves must count only results after R+7.
   * - ``write_landing``
     - Resets placed by the write's own bubble, at the last edge that lets it land (memory due at F+6) and the first
       that stops it (F+7), for the entry banks and node memory 12 (node memories 3 to 11 as well with ``+full``)
   * - ``idle_reset``
     - A reset released with every lane idle and its clock gate closed (TR-1), then one key and one entry-bank write
       in either order, or a key held through the reset and taken at R+7. The key must get its result and the write
       must reach all eight copies.
   * - ``ring_reset``
     - A ring reset of the minimum length in traffic, with requests during it ignored and a request in the first ring
       cycle after it served. Ring resets across ``WR_CMD`` and across CONTROL, HIT and counter reads, each followed by
       a CONTROL read that must not get the answer the core was still giving.
   * - ``both_resets``
     - Power-up from random register contents (``+verilator+rand+reset+2``), with the two resets released together
       or either one well after the other, and then both resets at their own minimum lengths across a write and a
       read

Run time
--------

The sign-off runs now keep one point in a few of each sweep (``+seed`` picks which), and the reset runs and ``idle``
load only routes R and R2 with their neighbours. Every run but ``routes`` writes only the roots of VRFs that hold
routes, which every key stays inside. ``+full`` restores every sweep point, the larger tables, every root and the
longer traffic windows. We timed the old list on the old RTL against the new list on the final RTL, both built as
the bench check builds them, on one core with one run of each in turn, at a load of about 1.5 on 15 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
     - Wall before (s)
     - Wall after (s)
   * - ``routes``
     - 82
     - 52
     - 3.28
     - 2.23
   * - ``writes``
     - 83
     - 46
     - 3.40
     - 3.28
   * - ``idle``
     - 60
     - 23
     - 1.41
     - 1.01
   * - ``core_reset``
     - 89
     - 30
     - 5.10
     - 1.85
   * - ``ring_reset``
     - 50
     - 17
     - 1.52
     - 0.81
   * - ``both_resets``
     - 51
     - 22
     - 1.99
     - 1.48
   * - ``punt``
     - 163
     - 89
     - 3.96
     - 2.92
   * - ``workload``
     - 77
     - 42
     - 2.55
     - 2.51
   * - ``nodes``
     - 85
     - 87
     - 2.61
     - 3.61
   * - ``idle_reset``
     -
     - 13
     -
     - 0.73
   * - ``write_landing``
     -
     - 14
     -
     - 0.57
   * - Total
     - 740
     - 435
     - 25.8
     - 21.0

Simulated time fell by 41%, wall time by 19%, because the final RTL (the key stage and a register per reset region)
costs more per simulated cycle, as ``nodes`` shows. The bench check itself sums its runs' wall times as below.

.. list-table::
   :header-rows: 1

   * - Level
     - Load about 4
     - Load 8 to 14
   * - Top
     - 19.5 s
     - 24.2 s
   * - Partition
     - 17.4 s
     - 29.8 s

The partition's 29.8 s came while the load rose from 8 to 14.5, so it is the margin to watch. The next runs to shorten
would be ``nodes`` (its six rounds of table writes) and ``writes``.

Regression
----------

``make regress`` runs every line of ``tests/regress/bench_runs.txt`` through the simulator: the eleven sign-off runs
with ``+full``, further seeds, and random start states for both resets, the core reset, ``idle`` and
``idle_reset``. A run passes only if the simulator exits 0 within the time-out, prints no ERROR line and no BENCH
FAIL, and ends on BENCH PASS. The 23 runs took 82 s as one job and all passed. With the two runs of ``punt_share``
(see the last section) the 25 runs took 95 s as one job beside a CI run, on the RTL of commit 89495d2, and all passed.

It was seen to fail on a bad input three ways: a run with ``+test=no_such_test`` (exit 1), a time-out of 1 s (all
runs), and a copy of the RTL with a lane's group reset stages moved onto the gated clock and the gate's enable taken
from the stage before, which is the TR-1 case. There ``idle_reset`` failed with

::

   ERROR at 17033.367 ns: pipe 2: no result for key accepted at edge 22945 (F+283 of the last core reset)
   ERROR at 17219.358 ns: pipe 0 key 0a0a141e2812345670a50063 accepted at edge 23196: result 006300403, expected 006300407

so the key was lost and the other lanes missed the write.

Coverage and mutants
--------------------

Coverage with the new runs is 99.2% of lines and 99.6% of branches at the top, where the ring master's held response
is the one branch not reached, and 100% of both at the partition, with no exclusion. The mutant check ran once at
each level on the final RTL and bench, each on two cores.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - Top
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)
   * - Partition
     - 29 of 30 (96.7%), 1 proved equivalent, 2 set aside
     - 19 of 20 (95%), 1 proved equivalent

Two earlier trials show what the shorter runs must keep. With ``nodes`` on three of its six rounds, the partition lost
the ``found``, ``hit`` and ``below_match`` mutants of the levels that were left out, because the level's parameters
make each level its own module. With the hit-bit test on four of its eight rounds, the top lost a mutant on one bit of
``word_select`` in ``mfib_stats`` (lane 2, word 22). Both are back to their full length.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Mutant
     - Status
     - Reason
   * - ``mfib_level.v:287``, the reset value of ``walk_out`` (top 24, 25 from top-signoff-5 on; partition 91)
     - survives
     - Only ``res_data`` bits 1:0 change, and only while ``res_valid`` is low, where the interface does not define
       ``res_data``.
   * - ``mfib_bridge.v:99``, the holding register's load (top 99)
     - survives, equivalent under the protocol
     - The holding register changes only on an accept, which needs the bridge free, so never while the core side
       uses it. The proof cannot see this because it cuts the synchronizers.
   * - ``mfib_bridge.v:187``, the core side's copy of the request taken in every cycle (top 108)
     - survives, equivalent under the protocol
     - The copy differs only while the holding register changes, which is never between a start and its answer.
   * - ``mfib_punt.v:50``, line 51 with the clock gates, the read decode loaded outside the request cycle (top 98)
     - survives, equivalent under the protocol
     - The address is on the punt queue's input a cycle before the request, which the write scheduler registers, and
       it holds until the next start. A decode loaded in any other cycle therefore holds the same value.
   * - ``mfib_lane.v:46``, ``reset_gate_pad`` stuck at 0, so the reset no longer opens the lane's gate (partition 1)
     - survives the bench, caught by the project's other checks
     - It shows only from a power-up state with the lane's accept flag and idle counter both zero and a stale valid
       bit behind the gate. The bench check starts from zeros, and its random start leaves the idle counter non-zero
       in 63 of 64 draws. On a copy of the RTL with this change, ``make xcheck`` failed from its first random start (9
       samples with a wrong ``res_valid``) and the regression's ``both_resets`` run from unknowns failed with unknown
       read data and lost responses.

What failed or went unchecked
-----------------------------

The interface document first gave F+5 as the last edge at which a write still reaches its memory. ``write_landing``
failed on it at both levels (686 errors at seed 11), because a memory written at F+6 samples its inputs at the edge
at which the registers in front of it clear, and so still takes the write in all eight lanes. The document now
gives F+6, and the run passes.

The routes run with an odd seed builds a dense VRF at source level 3, which takes 31 group roots in a row. With two
random VRFs as well, the reference model's table builder ran out of rows at seeds 5 and 11. The run now adds one
random VRF for odd seeds, and seeds 1 to 14 and the odd seeds to 23 pass.

Not run: the gate-level runs of the bench (gatesim) with the new runs. The bench still reaches neither the counter
fold's carry between 16-bit beats, nor a non-zero high half, nor the 64-bit wrap (TF-11 in the review table).

Weaknesses found outside the drawn mutants
------------------------------------------

Two hand-made changes to the two-level punt queue survive every sign-off bench run: halves that no
longer take turns when one place is left, and a round-robin mask stuck at one lane. The sign-off runs
check order only within a lane. The regression's run ``punt_share`` (``+seed=24``, and ``+seed=25``
with ``+full``) keeps every pipe looking up keys that miss, so that all eight lanes punt every result,
pops 32 events (64 with ``+full``) while they keep punting, and requires each lane's events less its
``DROP_COUNT`` to lie within two of every other lane's: one for the turn within a half and one for the
turn between the halves, as the interface document's section Punt events sets them. On the RTL of
commit 89495d2 every lane takes 40 (44 with ``+full``). On a copy of that RTL with each change it
fails at both seeds:

.. list-table::
   :header-rows: 1

   * - Change in ``rtl/mfib_punt.v``
     - Lanes 0 to 7, ``+seed=24``
     - Lanes 0 to 7, ``+seed=25 +full``
   * - ``favour_south`` no longer turns (halves not taking turns when one place is left)
     - 44 44 44 44 36 36 36 36
     - 52 52 52 52 36 36 36 36
   * - the round-robin ``mask`` held at 0 (each half always takes its lowest lane)
     - 148 4 4 4 148 4 4 4
     - 164 4 4 4 164 4 4 4

With the first change the drain that follows also fails its count (17 errors in each run).
``punt_share`` is in the regression only, not among the sign-off's bench runs, so the sign-off's
mutant check does not run it.
