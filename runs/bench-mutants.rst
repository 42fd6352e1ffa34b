Bench against the mutants
=========================

The mutant check of both levels left survivors in the partition's level logic, the reset, the
bridge, the lane's idle counter and the level's walk output. Each one that a port can show now has
a test, and the rest are listed here with the reason no test can reach them. The design was not
changed for any of them.

A new run, ``nodes``, builds source nodes of seven shapes at every source level (every entry up to
each prefix length from 0 to 4, and only the even or only the odd values at each length) and walks
each with every chunk value against the model's precedence. It kills the ``below_match``, ``hit``
and popcount mutants of ``mfib_level`` (partition survivors 7, 10, 12, 20 and 24). Counter reads
under traffic that land on a counter's step past a multiple of 256 kill the counter mutant at
``mfib_counters.v:181``, and a hit word filled by one lane at a time kills ``word_select`` in
``mfib_stats``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
     - Reason
   * - ``mfib_reset.v:50``, the ``stage_reset`` term of ``keys_hold``
     - survives, equivalent under the interface
     - It differs only for a core reset of under two core cycles, and the interface requires 64.
   * - ``mfib_level.v:287``, the reset value of ``walk_out``
     - survives
     - Only ``res_data`` bits 1:0 change, and only while ``res_valid`` is low, where the interface does
       not define ``res_data``. A check that those bits are low then holds on the RTL and kills it, but
       it is not in the bench, because the interface does not promise it.
   * - ``mfib_bridge.v:192`` and ``:99``, the holding register's load
     - survives, equivalent under the protocol
     - The holding register changes only on an accept, which needs the bridge free, so never while the
       core side uses it. The proof cannot see this because it cuts the synchronizers.
   * - ``mfib_punt.v:76``, the count read decode
     - survives, equivalent
     - The address changes only when the bridge starts, and no start comes while the bridge is busy.
   * - ``mfib_lane.v:56``, the idle counter's compare
     - not drawn in the last runs
     - Each variant leaves the clock gate open, which changes power only. The idle-power check is the
       one that can see it.

With these, the top catches 28 of 30 mutants (93.3%) and the partition 30 of 30, in the CI run of
commit 701df8a. The counter fold's carry between 16-bit beats, a non-zero high half and the 64-bit wrap
are reached by no bench run (TF-11 in the review table), so a fold with that carry tied low would
still pass. The bench's nine runs took 34.5 s at the top and 39.3 s at the partition in wall time on
a loaded machine, close to the 40 s allowed.
