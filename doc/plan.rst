Tarporley-MFIB design plan
==========================

Tarporley-MFIB is the multicast route lookup of the router ASIC. Eight ingress pipes each send a key (VRF, source,
group, ingress interface, tag) and get back a result (tag, outgoing-interface list pointer, RPF and match flags) 44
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

Every level takes exactly three cycles. Edges are counted from the edge at which the lane takes the key (edge 0). This
is one edge after the port accepted it, because the top registers every key in its west column first (see `Top
level`_).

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
samples the result at edge 43, which is 44 edges after the port accepted the key.

Each trie's best match so far travels with the key with its own valid bit. The group walk reads level 7 only if the
source walk found a match, and the entry table is read only if the group walk found one. Otherwise the result has
``match`` low. A level whose walk has ended, or that has no key, does not read its memory (``ce_in`` low), and the key
passes on.

Table writes
------------

The ring master stages a write and hands it to the core over the bridge. The write scheduler in the north-west corner
turns it into a bubble on all eight ``key<P>_ready`` and a write to every lane, and the write trunk carries both to the
partitions. No key is accepted at the ports at the edge of the bubble (edge T), so the key stage passes no key to the
lanes at T+1, and every lane takes the write in that slot. The target, address and data are held at the lane's input
and copied down the lane one level a cycle, and a write marker travels with the bubble. Node memory m is written at
edge T+3m+2 and an entry bank at edge T+41.

The write trunk has two register stages for each lane pair, both in the pair channel near its west end. ``u_trunk0``
feeds ``u_part0`` and ``u_part1`` (pipes 0 to 3), and ``u_trunk1`` feeds ``u_part2`` and ``u_part3`` (pipes 4 to 7).
The first stage (``wr_valid_first``, ``wr_target_first``, ``wr_addr_first``, ``wr_data_first`` and
``wr_lookup_en_first``) holds the write's valid bit, target, row and data bits 80:0 and ``CONTROL.lookup_en``. The
second stage (``wr_valid``, ``wr_target``, ``wr_addr``, ``wr_data`` and ``wr_lookup_en``) copies it one edge later and
drives the partitions' write pins. The ready bits of the pair's four pipes load at the same edge as the first stage,
from the scheduler's write register and the core reset's ``keys_hold`` and ``trunk_reset``. The second stage delays
the write by the edge that the key stage adds to the keys, so the bubble stays with its write. Both pairs have the same
depth, and all eight lanes take the write at the same edge. Bits 127:81 of ``wr_data`` are tied low at the top,
because the lanes never keep them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - T-2
     - The scheduler sees the write command, sets its write register and loads the settle count
   * - T-1
     - Both trunks load the write into their first stage and clear their ready bits. ``key<P>_ready`` is low until
       edge T.
   * - T
     - No key is accepted at the ports. The second stages load the write, and ``wr_valid`` is high at the partitions
       until edge T+1.
   * - T+1
     - The key stage passes no key. Every lane's input stage takes the write.
   * - T+3m+2
     - Node memory m is written (m = 0 to 12)
   * - T+41
     - The entry banks are written
   * - T+42
     - The scheduler reports the write done

The settle count is 44 edges, loaded at edge T-2, so done is reported one edge after every entry bank has taken the
write. The scheduler takes no other request until then, so writes are at least 48 core cycles apart.

Partition
---------

``mfib_part`` holds ``LANES`` lanes (planned 2, accepted 1 to 2), their root clock gates and the end of the core reset
pipeline. With ``LANES`` = 1 the lane 1 ports stay, their inputs are ignored and their outputs are low. Lane L of
``u_partN`` serves pipe 2N+L in the RTL's port order. The top wires the pipes of a partition placed mirrored (MX) so
that pipe order holds on both die edges.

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
     - A key enters lane L at this edge (the pipe's valid and ready, registered in the top's key stage)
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
     - 130 ps
     - -85 ps
     - The key stage register in the top's west column, as for ``wr_*``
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
the ungated branch: the input register, the accept flag, the write input register, the idle counter and every stage of
the lane's reset. The accept flag loads the key handshake or a write's arrival at edge 0. The idle counter is loaded
with 43 at that edge and counts down to zero, so the gate passes edges 1 to 43, which covers every level, the entry
stage and the clearing of the result's valid bit. The gate's enable is the OR of the accept flag, a non-zero idle
counter and the lane's last reset stage beside the gate (``reset_gate``, see `Clocks and resets`_), and the test enable
of the gate is ``scan_en``. The enable path starts at registers beside the gate on the ungated branch and has a full
cycle less the tree's insertion delay.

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
     - Two stages of the write and ``lookup_en``, and the key ready bits, for a lane pair (``u_trunk0``, ``u_trunk1``)
   * - ``mfib_counters``
     - core
     - 64-bit counters of four pipes in a pair channel (``u_counters0``, ``u_counters1``)
   * - ``mfib_stats``
     - core
     - The 1,024 hit bits, the counter read sequence, its carry fold and the counter snapshot
   * - ``mfib_punt``
     - core
     - Event FIFOs, their two-level arbitration, drop counters and the punt queue in two 256x64 memories
   * - ``mfib_reset``
     - ring, core
     - Reset synchronizers and the first stage of the core reset's tree (see `Clocks and resets`_)

The bridge copies a request into its own holding register when the ring master accepts it, raises a request level
that is synchronized into the core domain, and waits for the acknowledge level to come back through a synchronizer of
its own (a four-phase handshake). The core side captures the held data only once it has seen the request, and holds its
answer stable until it sees the request fall, so every data bit that crosses is held for at least two cycles of the
receiving clock. The ring side raises a new request only when it sees the acknowledge low. For a table write the core
side acknowledges only after edge T+41.

Every key is registered once at the top before it reaches its lane. The key stage stands in the west column beside
the partitions' key pins, with one register set for each pipe P: ``g_key[P].key_valid_q`` loads the pipe's valid and
ready, and ``g_key[P].key_data_q`` loads the 96 key bits at every edge. A key accepted at edge E enters its lane at
E+1, and its result is sampled at E+44. Without the stage the key valid paths ran from the ports (300 ps outside) to
the partition (360 ps inside) in one cycle and missed by 32 to 63 ps at global route (top-route-1), because the 5%
derates on about 600 ps of clock insertion at each end cost about 76 ps. The partition now takes its keys from a
register a few um away, as it takes ``wr_*``. The stage has no reset of its own, because its valid register follows
ready, which is low through a core reset (see `Clocks and resets`_).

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

Each segment and the channel's east end have their own reset register, loaded through the same four stages as every
other region (see `Clocks and resets`_), so every counter clears on the same edges as the statistics unit. The step and
read registers have no reset, and they are empty well before the shortest core reset ends.

Punt queue
~~~~~~~~~~

Each lane's punted results are registered and queued beside that lane's event pins, and only the head of each lane
FIFO travels towards the memories. We arbitrate in two levels so that the lanes' 96-bit keys do not all run along the
east column to one mux beside the memories. The four northern lanes meet at the north end of the memory stack and the
four southern ones at the south end, and only two streams of 109 bits (the 107-bit event and the lane within its half)
reach the memories' data registers.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Registers
     - Placed
     - Contents
   * - ``u_punt.g_lane[L].*``
     - beside lane L's event pins
     - Event register and the lane's four-event FIFO, whose slot 0 is the head
   * - ``u_punt.g_half[0].*``
     - north end of the memory stack
     - Grant for lanes 0 to 3 and its copies, round-robin mask, two-event FIFO, drop counters of lanes 0 to 3
   * - ``u_punt.g_half[1].*``
     - south end of the memory stack
     - The same for lanes 4 to 7
   * - other ``u_punt`` registers
     - beside the memories' pins
     - Offer and its copies, free places, count and pointers, memory command, read registers

Every wide select is a register. A half decides its grant a cycle ahead from each lane's ``ready`` (the lane will hold
an event in the next cycle) and registers it with a copy for each 16 bits of its incoming mux, so a lane's head
reaches the half's FIFO through one AND-OR. The queue decides its offer the same way from the halves' next fill, with
a copy for each 16 bits of the memory word, so a memory data register sees one AND-OR of the two halves' heads. The
half's FIFO loads follow its own fill and drain, and in a lane FIFO the grant only chooses between two words made
locally. A ``PUNT_POP`` stops the write and the half's drain but never the data.

The half's FIFO holds two events because the grant is decided before the half knows whether its head will leave. With
one slot a lone lane would get only every second cycle, and with two it streams an event every cycle.

An event holds a place in the 256-event queue from the edge at which it leaves its lane. The unit counts the places not
taken by the memories or the half FIFOs (``space``) and the transfers in progress (``moving``), and both halves grant
from the difference, so no grant waits on the other half. With one place left only the favoured half may take it, and
the favour turns every cycle until it is taken. Space, the memories' count and the two half fills always add up to
256.

For example, an event that enters lane 5's empty FIFO at edge E was already granted at E, from ``ready`` in the cycle
before. It moves into the south FIFO at E+1, is offered in the next cycle, and is counted and sent to the memories at
E+2 (written at E+3). The second level costs this one edge against a single arbiter beside the memories, and a place
freed by a pop of a full queue is taken two edges later than there.

Clocks and resets
-----------------

``core_clk`` drives the lanes and the core side of the top, and ``ring_clk`` the ring master and the ring side of the
bridge. The two meet only in the bridge. Each reset input is taken through a two-flop synchronizer in its own domain,
and every register behind it has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. A reset
therefore needs its clock running.

The core reset leaves its synchronizer in the middle gap at the die's centre and reaches every region of the block
through four registers. Each region has its own last stage, which drives that region's resets as a buffered
tree, and no stage stands more than about 150 um from the one before it. The reset therefore takes at most 150 um of
wire in one cycle, and every region enters and leaves reset on the same edges. In the interface document's terms
(edge F samples ``core_rst_n`` low, edge R samples it high again), stage k is high after edges F+1+k to R+k, so the
region registers are high after F+5 to R+4 and the registers behind them take their reset values at edges F+6 to R+5.
The arrangement adds two cycles to the lanes and most units, as below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Before
     - Now
   * - Lanes, write path, bridge and statistics take the reset
     - F+4 to R+3
     - F+6 to R+5
   * - Punt queue takes the reset
     - F+4 to R+3
     - F+7 to R+6
   * - Counter segment s takes the reset
     - F+5+s to R+4+s
     - F+6 to R+5
   * - Last key taken before the reset, first after it
     - F+2, R+5
     - F+4, R+7
   * - Core-in-reset flag high (core domain)
     - after F+2 to R+3
     - after F+5 to R+5

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 20 18

   * - Region
     - Stage 1
     - Stage 2
     - Stage 3
     - Stage 4
   * - Lane L of ``u_part<p>``
     - ``u_reset.part_reset[p]``
     - ``lanes[L].u_lane.reset_centre``
     - ``reset_west``, ``reset_east``, ``reset_gate_pad``
     - ``reset_input``, ``reset_group[0]`` to ``[3]``, ``reset_result``, ``reset_gate``
   * - Counter segment s of ``u_counters<c>``
     - ``u_reset.channel_hop[c]``
     - ``g_segment[2].g_hop.reset_hop`` (s = 2, 3), ``g_segment[1].g_hop.reset_hop`` (s = 0, 1)
     - ``g_segment[s].reset_pad``
     - ``g_segment[s].segment_reset``
   * - East end of ``u_counters<c>``
     - ``u_reset.channel_hop[c]``
     - ``g_segment[1].g_hop.reset_hop``
     - ``g_segment[0].reset_pad``
     - ``east_reset``
   * - Trunk stage ``u_trunk<c>``
     - ``u_reset.west_hop``
     - ``west_column_hop``
     - ``west_column_pad``
     - ``trunk_reset``
   * - North strip (write scheduler, core side of the bridge)
     - ``u_reset.channel_hop[0]``
     - ``u_write_sched.reset_hop``
     - ``u_write_sched.reset_pad``
     - ``u_write_sched.north_reset``
   * - East column (statistics, hit bits, punt queue)
     - ``u_reset.east_hop``
     - ``u_stats.reset_hop``
     - ``u_stats.reset_pad``
     - ``u_stats.column_reset``

The punt queue takes ``column_reset`` and registers it once more, so its registers clear one edge after the rest of the
east column (F+7 to R+6). No request reaches it before the core-in-reset flag has fallen, and no event arrives between
the two edges, so the difference cannot be seen.

Stage 1 stands 100 to 150 um from the centre: ``part_reset`` and ``channel_hop`` in the pair channels at the clock x,
beside the partitions' reset pins, and ``west_hop`` and ``east_hop`` in the middle gap's stops about 150 um either side
of the centre. The depth comes from the farthest regions. The trunk stages sit about 400 um from the centre (150 um
west along the middle gap, 140 um on to its west stop, then 106 um across a partition), and the east column about
300 um, so three hops are needed and the ready bits must still fall a cycle ahead of the regions (see below). Where a
region is closer, its stage 2 and 3 registers stand together as pads, as the counters' step pads do. Inside a
partition the reset pin is at the middle of the south edge, so ``reset_centre`` stands beside it and the root gates,
``reset_west`` and ``reset_east`` about 150 um either side, and the last stages with their groups of levels: the input
end, levels 0 to 3, 4 to 6, 7 to 9, 10 to 12, and the entry and result end.

The key ready bits must be low from the cycle before the regions enter reset until the cycle after they leave it,
which a stage 4 register 400 um from the centre cannot give. ``keys_hold`` stands in the west column beside the middle
gap and loads the OR of ``west_hop`` and ``west_column_hop``, so it is high after F+3 to R+3. Each trunk loads its
ready bits low for ``keys_hold``, its own ``trunk_reset`` (high after F+5 to R+4) or a write, so ready is low after
edges F+4 to R+5: the last key is taken at F+4, and the first after the reset at R+7. The key stage's valid register
loads the pipe's valid and ready, so it is low after F+5 to R+6 and no key reaches a lane at F+6 to R+7. The key taken
at F+4 enters its lane at F+5 and is cleared at F+6. The write scheduler, both trunks and every lane take the reset at
the same edges, and the trunk's two write stages have no reset and the same depth to both pairs, so a reset stops a
write at the same point in all eight lanes. For example, a write that the scheduler registers at F+5 reaches the
trunk's first stage at F+6, its second stage at F+7 and the lanes' input stages at F+8, where every lane drops it.

The core-in-reset flag is a register in the north strip beside the bridge, loaded with the OR of the north strip's
stages 3 and 4, so it is high after F+5 to R+5. It is synchronized into the ring domain, where it refuses core-side
requests and ends the request in flight. The flag falls at R+6, one edge after the core side of the bridge has left
reset, so a request that the ring side raises once it sees the flag low always finds the core side running.

Every reset stage of a lane is clocked by ``core_clk`` on the ungated branch, and the lane's last stage beside the root
gate, ``reset_gate``, is the reset term of the gate's enable and has no other load. It is timed like the stages that
reset the gated registers, so the gate passes exactly the edges F+6 to R+5 at which those registers take their reset
values, whatever the accept flag and the idle counter hold. A reset stage on the gated clock would miss the release
while an idle lane's gate is closed (TR-1), and an enable taken from such a stage would keep an idle lane closed
through the reset (DR-03). The two cases work out as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Release with every lane idle, then one key and an entry-bank write
   * - R+4
     - Stage 3 loads low. ``reset_gate`` and ``reset_group`` are still high, so the enable is high.
   * - R+5
     - The gate passes this edge, and the gated registers take their reset values for the last time. The stage 4
       registers load low.
   * - R+6
     - The accept flag and idle counter are zero after their reset and ``reset_gate`` is low, so the gate blocks this
       edge. The gated registers keep their reset values. ``key<P>_ready`` loads high.
   * - R+7
     - A key is taken at the port and loads the key stage. The gate blocks this edge as well.
   * - R+8
     - The accept flag and input register load the key and the idle counter loads 43.
   * - R+9
     - The gate passes this edge (and the next 42). Node memory 0 captures the key's VRF, and level 0 keeps the key's
       valid bit because ``reset_group[0]`` has been low since R+5.
   * - R+51
     - The receiver samples the key's result
   * - T+1 to T+41
     - Later, an entry-bank write arrives in its bubble. Each lane's input stage takes it at T+1, which opens the gate
       for T+2 to T+44, and all eight lanes write the entry bank at T+41.

At power-up with no keys the accept flag and idle counter are zero (or unknown), so the gate is closed. From F+5
``reset_gate`` holds the enable high, the gate passes F+6 to R+5, and every gated register, stale result and write
marker included, takes its reset value. A reset of the minimum length holds this for at least 64 edges.

The minimum reset lengths of the interface document follow from these delays. The pipeline delays the reset but never
shortens it, since every stage is high for as many cycles as the synchronizer's output. The core needs only a few
cycles: the step and beat registers in the counters' segments have no reset and must empty while the counters are
held, which takes about 8 cycles after the lanes stop. The ring side needs more. The
flag must be high for two ring cycles to be seen for certain, the ring side then drops its request, and the drop takes
up to 3 core cycles to cross back, about 4 ring cycles or 20 ns in all. The core side need not still be in reset when
the drop arrives, because its reset clears the bridge's armed flag and only a low request sets it again. 64 core
cycles (47 ns) and 8 ring cycles (40 ns) cover both with margin. A ring reset must outlast its synchronizer (3 ring
cycles) and clear the response queue, which 8 ring cycles cover. The core side then sees the request fall and drops
its acknowledge by itself. The ring side's reset is unchanged by this arrangement, and a reset of one domain alone
does what the interface document states.

Modes
-----

``func`` runs ``core_clk`` at 740.7 ps and ``ring_clk`` at 5 ns with ``scan_en`` low. ``shift`` runs both at 10 ns with
``scan_en`` high, which opens every clock gate. Each partition has eight scan chains and the top four, 36 in all. Flops
are swapped for scan flops after the floorplan and the chains are stitched by location after the first global
placement. No chain ends on a synchronizer's first stage. The chain ports stand in the RTL with their outputs tied low.

Generated set-up
----------------

The flow takes its libraries, most of its cell names and its wire values from the installed kit.
``scripts/setup/kit_setup.tcl`` reads the ASAP7 platform (its Liberty files, LEFs and extraction rules) and writes the
library lists, the cell lists and the wire values into ``setup`` beside the flow's build folder (``build/setup`` by
default). Make includes the set-up and writes it again whenever the kit or the script changes, before any stage that
needs it. The lists only ever pick from what the kit holds, so a renamed or re-dated file is followed without an
edit, and a missing one stops the flow. Every list starts with a line that names the script and the kit files it came
from.

A library is placed by its own library name and nominal conditions, not by its file name. A file and a link to it
count once. Each corner must hold exactly one library of every family and threshold, at one supply and temperature (SS
0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C). A family is kept only if all its cells are in its
threshold's cell LEF, which leaves out the multi-bit flop models. We build with LVT, RVT and SLVT in that order,
because the platform takes its fill, tap and tie cells from the first.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - List
     - Rule
     - Cells today
   * - Barred in synthesis
     - Fractional drives below 2 (``xp33`` to ``x1p5``), clock gates, scan flops, and rising-edge flops with no scan
       flop of the same threshold, drive and output pin
     - 246, of which ``DFFHQx4`` is the flop without a twin
   * - Barred in layout
     - The same without the scan flops, which the layout swaps in
     - 222
   * - Clock tree
     - SLVT buffers of drive 12 and up, the fastest of each drive
     - ``BUFx12f``, ``BUFx16f``, ``BUFx24`` (SLVT)
   * - Clock H
     - The fastest LVT buffer of drive 16
     - ``BUFx16f_ASAP7_75t_L``
   * - Clock region driver at the top
     - The fastest SLVT buffer of drive 4, small enough to legalize among a band's own cells
     - ``BUFx4f_ASAP7_75t_SL``
   * - Clock delay chain at the top
     - The smallest SLVT buffer whose delay at FF is at least 0.62 of its delay at SS, so that the chains
       track the H and the partition's tree (0.69) across corners
     - ``BUFx12_ASAP7_75t_SL`` (0.621)
   * - Port buffer, for the top's floorplan
     - The fastest RVT buffer of drive 3
     - ``BUFx3_ASAP7_75t_R``
   * - Scan enable leaf and branch
     - The fastest RVT buffers of drive 8 and 12, the branch also beside each partition's ``scan_en`` pin
     - ``BUFx8_ASAP7_75t_R``, ``BUFx12f_ASAP7_75t_R``
   * - Slew repair in the top's ECO
     - In each threshold the fastest buffer of drive 12 and inverter of drive 13, to which a driver is
       sized up
     - ``BUFx12f``, ``INVx13`` (LVT, RVT, SLVT)
   * - Barred from hold repair in the top's ECO
     - The buffers under drive 4 that the layout may use, because a smaller hold buffer at a partition's
       result pin cannot drive the wire on to the port buffer
     - ``BUFx2``, ``BUFx3`` (LVT, RVT, SLVT)
   * - Fill in the top's ECO
     - The spacer cells of each threshold, the first by name of each width, narrowest first
     - ``FILLERxp5``, ``FILLER``, ``DECAPx1`` to ``DECAPx10`` (21)
   * - Scan twin
     - For each rising-edge flop, the scan flop of the same threshold, drive and output pin
     - ``SDFHx1`` to ``SDFHx3`` for ``DFFHQNx1`` to ``DFFHQNx3`` (9 pairs)
   * - Lane clock gate
     - The SLVT clock gate of drive 2
     - ``ICGx2_ASAP7_75t_SL``

The drive is the number after ``x`` in the cell name. A buffer is a cell with one input and one output that repeats
it, and an inverter one that inverts it. "Fastest" means the least mean of rise and fall delay at TT, for 40 ps of input
slew into 40 fF, among cells that the layout may use, for buffers only those whose rise and fall delays differ by at
most 10%. The delay ratio of the chain buffer is taken at the same slew and load, and "smallest" means the least area.
The floorplan check fails on any cell name in either level's flow or the top's ECO that the set-up did not produce,
and on any name built from a stem. Every cell also gets its threshold from
the LEF that holds it, and the SLVT share check reads it from there. Taps, fill and decaps are listed as physical.

Each routing layer gets the resistance and capacitance per um that the extraction rules give a minimum-width wire
between full planes of the layers below and above, with one free track to either side (a spacing of twice the pitch
less the width). The rules' tables give the coupling to the neighbour and the fringe to the planes for each side, so
the capacitance is twice their sum, with the coupling counted to ground. For M4 (0.024 um wide at a 0.048 um pitch)
the spacing is 0.072 um, the rules give 0.0224 fF/um of coupling and 0.0626 fF/um of fringe, and the layer gets
0.170 fF/um and 18.0 ohm/um. Neither the rules nor the technology LEF give the cuts a resistance, so the vias keep the
platform's values. Wires without a route are priced as the mean of M2 and M3 for signals, where most short nets run,
and as M5 for clocks. The partition's layout steps estimate routed nets from the extraction rules themselves, but its
timing-driven placement, the placed reports and the views read these values, and the extraction takes its via
resistances from them.
