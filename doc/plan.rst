Tarporley-MFIB design plan
==========================

Tarporley-MFIB is the multicast route lookup of the router ASIC. Eight ingress pipes each send a key (VRF, source,
group, ingress interface, tag) and get back a result (tag, outgoing-interface list pointer, RPF and match flags) 43
core cycles later. Each pipe has its own lane, and every lane holds a full copy of the route tables, so the block does
eight lookups a cycle at 1.35 GHz on ASAP7. A lane walks a source trie and then a group trie, reads the matched route
from its entry table and checks the key's ingress interface against the route's expected one (the RPF check). The top
level holds the register-ring master, the statistics and the punt queue. The ports and registers are in the interface
document.

The block is built as a partition ``mfib_part`` of two lanes, placed four times (``u_part0`` to ``u_part3``, pipes 0
and 1 in ``u_part0``), and a top level ``mfib``.

Tables
------

A node is one 128-bit word of a node memory.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 30:0
     - ``internal``
     - Prefixes that end inside this node's stride, lengths 0 to 4
   * - 62:31
     - ``external``
     - Children, one bit for each value of the 5-bit chunk
   * - 70:63
     - ``child_base``
     - Address of the first child in the next level's memory
   * - 80:71
     - ``result_base``
     - First result of this node
   * - 127:81
     -
     - Reserved. The lanes write zero there, whatever the data, and never read it.

A prefix of length ``l`` inside the stride, whose value is the top ``l`` bits ``v`` of the chunk, is bit
``2**l - 1 + v`` of ``internal``. For example, in a stride-5 node the chunk 0b10110 matches bit 0 (length 0), bit 2
(``1``), bit 4 (``10``), bit 12 (``101``) and bit 26 (``1011``). The longest matching prefix is the one of greatest
length whose bit is set. Its result is ``result_base`` plus the number of set bits of ``internal`` below the matched
bit, modulo 1,024. A child exists if ``external[chunk]`` is set. Its address is ``child_base`` plus the number of set
bits of ``external`` below bit ``chunk``, modulo 256.

The tries use these levels and key bits.

.. list-table::
   :header-rows: 1

   * - Level
     - Memory
     - Chunk
     - Stride
     - Prefix lengths held
   * - 0 to 5
     - node 0 to 5
     - ``source[31-5m:27-5m]``
     - 5
     - source /0 to /29
   * - 6
     - node 6
     - ``source[1:0]``
     - 2
     - source /30 to /32
   * - 7 to 11
     - node 7 to 11
     - ``group[27-5(m-7):23-5(m-7)]``
     - 5
     - group /0 to /24
   * - 12
     - node 12
     - ``group[2:0]``
     - 3
     - group /25 to /28

Levels 6 and 12 are leaves. Their chunk is 2 or 3 bits wide and is used as it stands, so the indexing rule above holds
with a short stride: a leaf holds prefix lengths 0 to 2 (level 6, bits 0 to 6 of ``internal``) or 0 to 3 (level 12,
bits 0 to 14), which include the full-length /32 source and the full 28-bit group. The other bits of ``internal``,
``external`` and ``child_base`` are ignored at a leaf, and the walk has no child there. A source prefix of length L is
held at level ``min(L div 5, 6)`` with length ``L - 5 level``, and a group prefix of g low group bits at level
``7 + min(g div 5, 5)``.

Node memory 0 holds one root for each VRF, at the VRF's address. The result of a source match is the address of a
group-trie root in node memory 7 (bits 7:0 of the result). The result of a group match is an entry index, with the bank
in bits 9:8 and the row in bits 7:0.

An entry is one 32-bit word of an entry bank: ``iif`` in bits 11:0 (the expected ingress interface), ``oil`` in bits
29:12, and zero in bits 31:30.

Route precedence and the push rule
----------------------------------

The route chosen for a key is the one with the longest source prefix among the routes whose source and group both
match, and of those the one with the longest group prefix. A (*,G) route is a route with a /0 source.

The walk never backtracks. It takes the longest matching source prefix that has a group trie, and then the longest
matching group prefix in that trie. Software makes this give the precedence above by pushing routes. The group trie of
a source prefix S holds the group prefix G of every route whose source is S or a shorter prefix that covers S, (*,G)
routes included. The entry for G in that trie is the route that the precedence picks among the routes whose source
covers S (S itself included) and whose group covers G. A pushed copy takes an entry row of its own, so the 1,024 rows
count copies, and a route's hit is the OR of the hit bits of its rows.

For example, take routes A = (10.1.0.0/16, 239.1.1.1) and B = (10.1.2.3/32, 239.2.2.2). The /32's group trie holds
B and a copy of A. Key (10.1.2.3, 239.1.1.1) walks the source trie to the /32, takes its group trie, and matches the
copy of A there, which is the right answer. Without the push, it would have found no match.

A source prefix is given a group trie only if it has routes, so a key whose longest matching source prefix has none
still finds the group trie of the longest covering prefix that has one. Software marks in ``internal`` only the source
prefixes that have group tries.

Lane pipeline
-------------

Every level takes exactly three cycles. Edges are counted from the edge that accepts the key (edge 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Work
   * - A
     - address register
     - memory pins, captured at edge 3m+1
     - wire, ``ce_in``, ``we_in``, write data. The chunk's prefix positions and child mask are decoded and registered
       beside the memory, and the best match's base and offset are added.
   * - R
     - memory read data
     - node register, edge 3m+2
     - read, longest internal match, internal bits below it, child bits below the chunk counted in groups of four
   * - C
     - node register
     - next address register, edge 3m+3
     - popcount of the internal bits, sum of the child groups, child address. A branch level passes its best match on
       as a base and a 5-bit offset, and a leaf adds them here.

The input register and the lane's accept flag load the key at edge 0, and its VRF addresses node memory 0 at edge 1. Level
m's address register is loaded at edge 3m (the input register for m = 0), the entry address at edge 39, the entry bank
captures it at edge 40, the entry word register loads at edge 41 and the result register at edge 42, so the receiver
samples the result at edge 43.

Each trie's best match so far travels with the key with its own valid bit. The group walk reads level 7 only if the
source walk found a match, and the entry table is read only if the group walk found one. Otherwise the result has
``match`` low. A level whose walk has ended, or that has no key, does not read its memory (``ce_in`` low), and the key
passes on.

Table writes
------------

The ring master stages a write and hands it to the core over the bridge. The write scheduler in the north-west corner
turns it into a bubble on all eight ``key<P>_ready`` and a write to every lane, and the write trunk carries both to the
partitions. Every lane takes the write at the edge of the bubble (edge T), in the slot that no key uses. The target,
address and data are held at the lane's input and copied down the lane one level a cycle, and a write marker travels
with the bubble. Node memory m is written at edge T+3m+1 and an entry bank at edge T+40.

The write trunk is one register stage for each lane pair, placed in the pair channel near its west end. ``u_trunk0``
feeds ``u_part0`` and ``u_part1`` (pipes 0 to 3), and ``u_trunk1`` feeds ``u_part2`` and ``u_part3`` (pipes 4 to 7).
Each stage holds the write's valid bit, target, row and data bits 80:0, ``CONTROL.lookup_en`` and the ready bits of its
four pipes. The ready bits load at the same edge as the write, from the scheduler's write register and the core
reset's ``keys_hold``, so the bubble stays with its write. Both pairs have the same depth, and all eight lanes take the
write at the same edge. Bits 127:81 of ``wr_data`` are tied low at the top, because the lanes never keep them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - T-2
     - The scheduler sees the write command, sets its write register and loads the settle count
   * - T-1
     - Both trunk stages load the write and clear their ready bits. ``key<P>_ready`` is low and ``wr_valid`` is high
       at the partitions until edge T.
   * - T
     - No key is accepted. Every lane's input stage takes the write.
   * - T+3m+1
     - Node memory m is written (m = 0 to 12)
   * - T+40
     - The entry banks are written
   * - T+41
     - The scheduler reports the write done

The settle count is 43 edges, loaded at edge T-2, so done is reported one edge after every entry bank has taken the
write. The scheduler takes no other request until then, so writes are at least 48 core cycles apart.

Partition
---------

``mfib_part`` holds ``LANES`` lanes (planned 2, accepted 1 to 2), their root clock gates and the end of the core reset
pipeline. Lane L of ``u_partN`` serves pipe 2N+L in the RTL's port order. The top wires the pipes of a partition placed
mirrored (MX) so that pipe order holds on both die edges.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Core clock
   * - ``core_rst``
     - in
     - Core reset from the top's reset pipeline, active high, synchronous
   * - ``lane<L>_key_valid``
     - in
     - A key is accepted into lane L at this edge (the pipe's valid and ready)
   * - ``lane<L>_key_data[95:0]``
     - in
     - The key
   * - ``lane<L>_res_valid``, ``lane<L>_res_data[35:0]``
     - out
     - Result, from the lane's result register (edge 42)
   * - ``lane<L>_evt_valid``
     - out
     - A result was produced (same register as ``res_valid``)
   * - ``lane<L>_evt_match``, ``lane<L>_evt_rpf_fail``
     - out
     - The result matched. It matched and failed the RPF check.
   * - ``lane<L>_evt_entry[9:0]``
     - out
     - Entry index of the match, zero without one
   * - ``lane<L>_evt_key[95:0]``
     - out
     - The key of the result, for the punt queue
   * - ``wr_valid``
     - in
     - A table write enters every lane's input stage at this edge, in the bubble
   * - ``wr_target[4:0]``, ``wr_addr[7:0]``, ``wr_data[127:0]``
     - in
     - The write: node memory 0 to 12, or entry bank 0 to 3 as 16 to 19, its row and its data
   * - ``wr_lookup_en``
     - in
     - ``CONTROL.lookup_en``. A key accepted while it is low walks no trie and gets no match.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Scan. The outputs are low in the RTL.

The keys enter on the west edge and the results and events leave on the east edge. The write pins sit on the south
edge, which faces the pair channel in both orientations, near its west end (every other M5 track from x = 2.1 to
15.8 um), a few um from the trunk register of their pair. The clock, reset and scan pins stay further east on the same
edge. Input budgets count from the partition's mean clock arrival, to which the top balances its registers at SS. At FF
the partition's tree of cells gets faster while the clock H keeps most of its delay, so a top register then launches
up to 83 ps before that mean (a mean arrival of 252.7 ps at SS and 170.0 ps at FF in part-final-4), and the inputs that
top registers launch carry that spread as a negative minimum delay.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Inputs
     - Max
     - Min
     - Launched by
   * - ``lane<L>_key_*``
     - 360 ps
     - 0 ps
     - The top's key gating in its west column, which also holds the hold buffers for the spread
   * - ``wr_*``
     - 130 ps
     - -85 ps
     - The trunk register: clock-to-output and pin buffer at SS with 5% derate
   * - ``core_rst``
     - 300 ps
     - -85 ps
     - The top's reset pipeline

Clock gating and idle
---------------------

Each lane has a root clock gate beside the partition's clock pin, which feeds every register of the lane but those on
the ungated branch: the input register, the accept flag, the write input register, the idle counter and the lane's reset
register. The accept flag loads the key handshake or a write's arrival at edge 0. The idle counter is loaded with 43 at
that edge and counts down to zero, so the gate passes edges 1 to 43, which covers every level, the entry stage and the
clearing of the result's valid bit. The gate's enable is the OR of the accept flag, a non-zero idle counter and the lane
reset, and the test enable of the gate is ``scan_en``. The enable path starts at registers beside the gate on the
ungated branch and has a full cycle less the tree's insertion delay.

Top level
---------

The top holds the units that every lane shares.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Unit
     - Clock
     - Function
   * - ``mfib_ring_master``
     - ring
     - Decodes request flits, answers the ring-side registers, refuses what it must and queues responses
   * - ``mfib_bridge``
     - ring, core
     - Carries one core-side request or table write at a time between the domains
   * - ``mfib_write_sched``
     - core
     - Starts each table write and its bubble, counts the write out and serves ``CONTROL``
   * - ``mfib_write_trunk``
     - core
     - One stage of the write, ``lookup_en`` and the key ready bits for a lane pair (``u_trunk0``, ``u_trunk1``)
   * - ``mfib_counters``
     - core
     - 64-bit counters of four pipes in a pair channel (``u_counters0``, ``u_counters1``)
   * - ``mfib_stats``
     - core
     - The 1,024 hit bits, the counter read sequence, its carry fold and the counter snapshot
   * - ``mfib_punt``
     - core
     - Event FIFOs, drop counters and the punt queue in two 256x64 memories
   * - ``mfib_reset``
     - ring, core
     - Reset synchronizers and the core reset pipeline

The bridge copies a request into its own holding register when the ring master accepts it, raises a request level
that is synchronized into the core domain, and waits for the acknowledge level to come back through a synchronizer of
its own (a four-phase handshake). The core side captures the held data only once it has seen the request, and holds its
answer stable until it sees the request fall, so every data bit that crosses is held for at least two cycles of the
receiving clock. The ring side raises a new request only when it sees the acknowledge low. For a table write the core
side acknowledges only after edge T+40.

Counters
~~~~~~~~

Every lane has four 64-bit counters: lookups, matches, RPF failures and no matches. They sit in the pair channels
beside the lanes that they count. ``u_counters0`` holds pipes 0 to 3 in the channel between ``u_part0`` and
``u_part1``, and ``u_counters1`` holds pipes 4 to 7 between ``u_part2`` and ``u_part3``. Each is split along its
channel into four segments, ``g_segment[0]`` at the channel's east end to ``g_segment[3]`` about 450 um further west,
and segment s holds the counters of pipe 4c+s in ``u_counters<c>``. A counter is kept as eight 8-bit bytes whose
carries are added one edge later, so its value is its bytes plus its pending carries.

A lane's four step bits are registered at the channel's east end (``step_east``) at the edge that samples its result.
They then move west with one register in every segment up to their own, and lanes whose segment lies east of segment 3
wait in pad registers in their own segment, so every lane has five step registers. A result that is sampled
with ``res<P>_valid`` high at edge k is therefore in its counters from edge k+5 on. This lag of 5 core cycles is the
same for every counter.

A low-half read of ``COUNTER`` goes west along the channel and its snapshot comes back east 18 bits a cycle. Edge B is
the edge at which the bridge's core side takes the request (``command_valid`` rises).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - B+2
     - The statistics unit registers the read and sends it to the channel of its pipe
   * - B+3 to B+6
     - The request reaches segments 0 to 3, one segment a cycle. Segments 0 to 2 delay it in pad registers.
   * - B+7
     - Every segment sees the request at once, and the addressed one copies the counter and its seven pending
       carries into its snapshot register
   * - B+8 to B+11
     - Four beat slots leave the channel's west end and pass every segment eastwards. The addressed segment fills
       them.
   * - B+11 to B+14
     - The beats leave segment 0
   * - B+12 to B+15
     - The register at the channel's east end
   * - B+13 to B+16
     - The statistics unit adds the pending carries, one beat a cycle, and reports done at B+16
   * - B+17
     - The core side answers

The snapshot taken at edge B+7 holds the counter as it stood after edge B+6, so it includes every result sampled at
edge B+1 or before and none sampled later. Beat b carries counter bits 16b+15 to 16b in bits 15:0, the pending carry
into byte 2b in bit 16 (zero in beat 0) and the pending carry into byte 2b+1 in bit 17. The beats pass all four
segments whatever the counter, so a low-half read takes 17 core cycles from B to the core side's answer for every
counter. High-half and ``HIT`` reads are answered by the statistics unit alone.

The core reset reaches the counters through a register at the channel's east end and one in each segment, so segment s
clears its counters s+1 cycles after the statistics unit. Every register of the step and read paths is empty well
before the shortest core reset ends.

Clocks and resets
-----------------

``core_clk`` drives the lanes and the core side of the top, and ``ring_clk`` the ring master and the ring side of the
bridge. The two meet only in the bridge. Each reset input is taken through a two-flop synchronizer in its own domain,
and every register behind it has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. A reset
therefore needs its clock running.

The core reset leaves its synchronizer and is registered once at the top and once in each partition before it reaches
the lanes, so all eight lanes enter and leave reset on the same edge. The key ready bits in the write trunk load from
``keys_hold``, which covers the synchronizer's output and every stage up to the one that the lanes see, so ready falls
one cycle before the lanes enter reset and rises one cycle after they leave it. The write scheduler is reset on the same
edge as the lanes, and the two trunk stages have no reset and the same depth, so a reset in any cycle of a write's
passage stops it at the same point in all eight lanes. The core-in-reset flag is synchronized into the ring domain,
where it refuses core-side requests and ends the request in flight.

The minimum reset lengths of the interface document follow from these delays. A core reset must outlast its own
synchronizer and pipeline (4 core cycles), the lanes' flush (1 cycle with the gates forced open), and the ring side's
view of it: the flag takes up to 3 ring cycles to cross, the ring side then drops its request, and the drop takes up to 3
core cycles to cross back, about 4 ring cycles or 20 ns in all. 64 core cycles (47 ns) and 8 ring cycles (40 ns)
cover both with margin. A ring reset must outlast its synchronizer (3 ring cycles) and clear the response queue, which 8
ring cycles cover. The core side then sees the request fall and drops its acknowledge by itself.

Modes
-----

``func`` runs ``core_clk`` at 740.7 ps and ``ring_clk`` at 5 ns with ``scan_en`` low. ``shift`` runs both at 10 ns with
``scan_en`` high, which opens every clock gate. Each partition has eight scan chains and the top four, 36 in all. Flops
are swapped for scan flops after the floorplan and the chains are stitched by location after the first global
placement. No chain ends on a synchronizer's first stage. The chain ports stand in the RTL with their outputs tied low.
