Tarporley-MFIB interface
========================

Tarporley-MFIB takes one lookup key a cycle on each of eight ingress pipes and returns one result for each key, a fixed
number of core cycles later. Tables are written, and statistics and punted events are read, over a 64-bit register ring
that runs on its own clock. This document gives what is seen at the ports and registers. The internal structure is in the
design plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 740.7 ps (1.35 GHz) in mission mode
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 5.0 ns (200 MHz), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``key<P>_valid``
     - in
     - core
     - Pipe P (0 to 7) offers a key
   * - ``key<P>_ready``
     - out
     - core
     - The block takes a key from pipe P at this edge if valid is also high
   * - ``key<P>_data[95:0]``
     - in
     - core
     - The key, formatted as in `Key and result`_
   * - ``res<P>_valid``
     - out
     - core
     - A result for pipe P is on ``res<P>_data``, for one cycle
   * - ``res<P>_data[35:0]``
     - out
     - core
     - The result
   * - ``ring_in_valid``
     - in
     - ring
     - A request flit is on ``ring_in_data``
   * - ``ring_in_data[63:0]``
     - in
     - ring
     - Request flit
   * - ``ring_out_valid``
     - out
     - ring
     - A response flit is on ``ring_out_data``
   * - ``ring_out_data[63:0]``
     - out
     - ring
     - Response flit
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held low in mission mode. It opens every clock gate.
   * - ``scan_in[35:0]``
     - in
     -
     - Scan chain inputs, eight a partition (chains 0 to 31) and four for the top (chains 32 to 35)
   * - ``scan_out[35:0]``
     - out
     -
     - Scan chain outputs. Low in the RTL, because the chains are inserted after the floorplan.

Every core-domain input is sampled on the rising edge of ``core_clk`` and every core-domain output changes just after it.
The same holds for the ring ports and ``ring_clk``.

Key and result
--------------

A key is 96 bits, most significant field first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:88
     - ``vrf``
     - Routing instance, 0 to 255
   * - 87:56
     - ``source``
     - IPv4 source address
   * - 55:28
     - ``group``
     - Low 28 bits of the IPv4 group address
   * - 27:16
     - ``iif``
     - Ingress interface of the packet
   * - 15:0
     - ``tag``
     - Opaque, returned with the result

A result is 36 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35:20
     - ``tag``
     - The key's tag
   * - 19:2
     - ``oil``
     - Outgoing interface list pointer of the matched route, zero without a match
   * - 1
     - ``rpf_pass``
     - A route matched and its expected ingress interface equals the key's ``iif``
   * - 0
     - ``match``
     - A route matched

Key handshake and latency
-------------------------

A key moves at a rising edge of ``core_clk`` at which ``key<P>_valid`` and ``key<P>_ready`` are both high. Its result is
presented with ``res<P>_valid`` high for exactly one cycle and is sampled by the receiver at the 44th rising edge after
the edge that accepted the key. The latency is therefore 44 core cycles, for every key, with or without a match, and
results on a pipe leave in the order that the keys were accepted. There is no ready on results.

``key<P>_ready`` is low only in these cases:

- for exactly one cycle for each table write, on all eight pipes in the same cycle (the write's bubble),
- during a core reset, from the cycle after edge F+4 until edge R+6, which covers one cycle before the lanes enter reset
  and one cycle after they have left it (see `Resets`_).

A pipe may hold ``key<P>_valid`` high while ready is low, and the key is then taken at the first edge with ready high.
Ready does not depend on valid.

Lookup
------

The block holds, in each lane, a source trie rooted per VRF, one group trie for each source prefix and an entry table of
1,024 rows. A key's result is the route that software has placed in these tables with the longest source prefix among
the routes whose source and group prefixes both match the key, and of those the one with the longest group prefix. The
table formats and the way software builds them are in the design plan, section Tables.

Until software sets ``CONTROL.lookup_en``, every key gets a result with ``match`` low, whatever the tables hold. The bit
is cleared by every core reset. A ``CONTROL`` write acts on all eight pipes at one edge before its answer, so every key
accepted after the answer sees the new value. Software writes an empty root to all 256 rows of node memory 0, and any
route it needs, before it sets the bit, because the memories are not cleared by reset.

Each result also updates the statistics: the lane's lookup counter, and one of its match or no-match counters. A
result with ``match`` high sets the hit bit of its entry row and, if ``rpf_pass`` is low, counts an RPF failure. A result
with ``match`` low or with ``rpf_pass`` low is also queued as a punt event. A result sampled with ``res<P>_valid`` high
at edge k is in its lane's counters from edge k+5 on, for every counter. Hit bits take a result into account at most 8
core cycles after it leaves its port, and a punt event is in its lane's event FIFO (or counted as dropped) 2 cycles
after it. The queue then takes it as described in `Punt events`_.

Register ring
-------------

Every flit on ``ring_in_data`` with ``ring_in_valid`` high is one request, and gets exactly one response flit on
``ring_out_data``. A request may arrive in every ring cycle. Requests to ring-side registers, and every refused request,
are answered within three ring cycles. A request accepted for a core-side register is answered when the core has
handled it, within 24 ring cycles at the mission-mode clocks. Responses can therefore leave in another order than their
requests, and software matches them by ``seq``.

Request flit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``op``
     - 1 write, 2 read, 0 and 3 are refused with ``BADOP``
   * - 61:56
     - ``seq``
     - Returned in the response
   * - 55:48
     -
     - Zero
   * - 47:32
     - ``addr``
     - Register address, a 32-bit word each
   * - 31:0
     - ``wdata``
     - Write data, ignored on reads

Response flit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``op``
     - The request's ``op``
   * - 61:56
     - ``seq``
     - The request's ``seq``
   * - 55:52
     - ``status``
     - 0 ``OK``, 1 ``BUSY``, 2 ``RESET``, 3 ``BADADDR``, 4 ``BADOP``
   * - 51:48
     -
     - Zero
   * - 47:32
     - ``addr``
     - The request's ``addr``
   * - 31:0
     - ``rdata``
     - Read data, zero for writes and refused requests

``BUSY`` means that the bridge to the core still holds an earlier core-side request or table write. ``RESET`` means that
the core is in reset. ``BADADDR`` is given for an address that is not in the map, a read of a write-only or a write of a
read-only register, and a table write command whose target is not valid. Where several apply, the first of ``BADOP``,
``BADADDR``, ``RESET`` and ``BUSY`` is given. A refused request has no other effect. Bits 55:48 of a request are not
checked.

Registers
---------

Ring-side registers are answered by the ring master. Core-side registers are reached through the clock-domain bridge,
one request at a time.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 10 50

   * - Address
     - Name
     - Access
     - Side
     - Contents
   * - 0x000
     - ``ID``
     - R
     - ring
     - 0x4D464942
   * - 0x001
     - ``STATUS``
     - R
     - ring
     - [0] ``busy``, [1] ``write_done``, [2] ``write_aborted``, [3] ``core_in_reset``
   * - 0x002
     - ``WR_TARGET``
     - RW
     - ring
     - [4:0] target: 0 to 12 node memory, 16 to 19 entry bank 0 to 3. [15:8] row. Reset 0.
   * - 0x003
     - ``WR_CMD``
     - W
     - ring
     - Any write starts a table write from ``WR_TARGET`` and ``WR_DATA0`` to ``WR_DATA3``
   * - 0x004 to 0x007
     - ``WR_DATA0`` to ``WR_DATA3``
     - RW
     - ring
     - Write data bits 31:0, 63:32, 95:64, 127:96. An entry bank takes bits 31:0. Reset 0.
   * - 0x100
     - ``CONTROL``
     - RW
     - core
     - [0] ``lookup_en``. Reset 0.
   * - 0x101
     - ``PUNT_COUNT``
     - R
     - core
     - [8:0] events in the punt queue's memories (see `Punt events`_)
   * - 0x102
     - ``PUNT_POP``
     - R
     - core
     - Takes the oldest event off the queue into ``PUNT_W0`` to ``PUNT_W3``. Returns [31] ``valid`` and [8:0] the
       count before the pop. With an empty queue, ``valid`` is 0 and ``PUNT_W`` keep their value. A core reset clears
       ``PUNT_W``.
   * - 0x104 to 0x107
     - ``PUNT_W0`` to ``PUNT_W3``
     - R
     - core
     - Bits 31:0 to 127:96 of the last popped event
   * - 0x110 to 0x117
     - ``DROP_COUNT``
     - R
     - core
     - Punt events of lane 0 to 7 lost to a full event FIFO, 32 bits, wrapping
   * - 0x200 to 0x27F
     - ``COUNTER``
     - R
     - core
     - 64-bit statistics, at 0x200 + 16 lane + 2 kind + half. Kind 0 lookups, 1 matches, 2 RPF failures, 3 no
       matches. Kinds 4 to 7 are not in the map. See `Counter reads`_.
   * - 0x300 to 0x31F
     - ``HIT``
     - R
     - core
     - Hit bits 32 w + 31 to 32 w of word w, read and cleared

Bits that the table does not name read as zero, and writes to them are ignored.

Reading ``STATUS``: ``busy`` is high from the acceptance of a core-side request or ``WR_CMD`` until it is answered, or
for a table write until the core's report that the write is done, given at edge T+42 (see `Resets`_), reaches the ring
side. That is within 24 ring cycles of ``WR_CMD`` at the mission-mode clocks. ``write_done`` rises then and is cleared
by the next accepted ``WR_CMD``. ``write_aborted`` is set instead when a core reset reaches the ring side before that
report, and the write may then have been applied (see `Resets`_). It is cleared by the next accepted ``WR_CMD``.
``core_in_reset`` is the core reset as seen in the ring domain.

The lane number of a pipe is the pipe number: lane L serves pipe L.

Table writes
------------

Software fills ``WR_TARGET`` and ``WR_DATA0`` to ``WR_DATA3`` and writes ``WR_CMD``. The response to ``WR_CMD`` is
``OK`` when the write is accepted, and the write is copied from the staging registers at that moment. Software can
refill the staging registers in the very next ring cycle without changing the write in flight. The core then drops
``key<P>_ready`` on all eight pipes for one cycle and writes the word in every lane, in the slot that this bubble leaves
free. Every key accepted before the bubble reads the old word, and every key accepted after it reads the new one. A
table update of several words is not atomic: software orders its writes so that every intermediate state is a valid
table, for example by writing children and entries before the node that points to them.

The outcome where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A key and a table write on the same node or entry row
     - Keys accepted before the bubble see the old word, keys after it the new word
   * - ``WR_CMD`` while an earlier write or core-side request is in flight
     - Refused with ``BUSY``. The first write continues. Software retries.
   * - Staging register written while a write is in flight
     - Accepted. The write in flight keeps the data that it was accepted with.
   * - A hit bit set in the cycle that a ``HIT`` read clears its word
     - The set wins. The read returns the bit's old value and the bit is set afterwards, so the next read returns 1.
   * - A punt event arrives while the punt queue is full
     - It waits in its lane's event FIFO (four events deep) until a place is free. An event that finds its FIFO full
       is dropped and counted in ``DROP_COUNT``, even if an event leaves that FIFO at the same edge.
   * - ``PUNT_POP`` in the cycle of a push
     - The pop is served first and the push waits one cycle. A pop of an empty queue does not see the event pushed
       after it.
   * - Eight punt events in one cycle
     - Each enters its own lane's FIFO. Each half of the lanes moves one event a cycle towards the queue, and the queue
       takes one a cycle from the two halves (see `Punt events`_). Events of one lane keep their order. The order
       between lanes is not specified.
   * - A counter read against its increment
     - The low-half read takes a snapshot of all 64 bits at a fixed edge after the core takes the request (see
       `Counter reads`_). The high-half read returns the snapshot, so the two halves always belong together.
   * - Any request during a ring reset
     - Ignored, with no response
   * - A core-side request or ``WR_CMD`` during a core reset
     - Refused with ``RESET`` while ``core_in_reset`` is high. A request that was in flight when the core reset began
       is answered ``RESET``, and one that the core side had answered before edge F+6 (see `Resets`_) may be answered
       ``OK`` instead.

Counter reads
-------------

A read of the low half (half 0) of any counter copies all 64 bits of that counter into one snapshot register and
returns bits 31:0. A read of the high half (half 1) of any counter returns bits 63:32 of the snapshot, whichever
counter the snapshot came from. Counters wrap at 2\ :sup:`64` and are cleared by a core reset.

Let edge B be the core edge at which the core side of the bridge takes a low-half read. The snapshot is taken at edge
B+7 and holds the counter as it stood after edge B+6. With the lag of 5 cycles, it therefore includes every result
sampled at its port at edge B+1 or before, and none sampled at edge B+2 or later. The core answers the read at edge
B+17, for every counter, and the ring response follows within the 24 ring cycles given in `Register ring`_.

Punt events
-----------

A punt event is 128 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - The key
   * - 98:96
     - Lane
   * - 99
     - Reason: 1 RPF failure, 0 no match
   * - 109:100
     - Entry index of the matched route, zero for no match
   * - 127:110
     - Zero

The queue holds 256 events. ``PUNT_POP`` returns the oldest.

Events reach the queue in two steps. The lanes form two halves, lanes 0 to 3 (north) and lanes 4 to 7 (south). Each
half moves at most one event a cycle from the heads of its lanes' FIFOs into a FIFO of its own, which holds two events.
Of its lanes that hold an event, a half takes the first one above the lane that it took last, wrapping from its
highest lane to its lowest. The queue writes at most one event a cycle into its memories, from the head of a half's
FIFO. When both halves hold an event it takes them in turn, starting with the half that it did not write last, and it
writes nothing in a cycle in which it serves a ``PUNT_POP``.

An event takes its place in the queue when it leaves its lane's FIFO, and keeps it while it is in a half's FIFO or on
its way there. An event leaves its lane's FIFO only when a place is free, so a full queue leaves events waiting in the
lane FIFOs alone, at most 32 in all. When one place is free and both halves have an event for it, the halves take such
a place in turn. ``PUNT_COUNT`` and the count that ``PUNT_POP`` returns give only the events in the memories, so they
can read up to 6 less than the number of places taken.

Events of one lane leave the queue in the order in which they arrived, and every event that is not dropped is popped
exactly once. The order between lanes, including lanes of the same half, is free within the rules above, so a test
checks order only within each lane.

Let edge E be the edge at which an event enters its lane's FIFO. With that FIFO and its half's FIFO empty, a place free
and no ``PUNT_POP`` served in between, the event is counted in ``PUNT_COUNT`` from edge E+2 and written to the memories
at edge E+3. The queue takes one event in every cycle in which a half holds one and no ``PUNT_POP`` is served, so a
single lane that punts every result loses none while the queue has places. Once events stop arriving, every waiting
event that has a place is counted within 36 cycles after the last one entered its lane's FIFO, plus one cycle for each
``PUNT_POP`` served in that time. When a ``PUNT_POP`` frees a place in a full queue and ``PUNT_COUNT`` falls at edge
P, a waiting event takes the place and is counted from edge P+3, or from P+4 when the half whose turn it is has none.

Resets
------

Each reset port is synchronized in its own domain and acts on a clock edge, so its clock must run while it is low.
Minimum lengths, which cover the synchronizers, the core's reset pipeline, the lane clock gates and the bridge
handshake:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 8 ``ring_clk`` cycles, whichever is longer
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles

A core reset is timed from two rising edges of ``core_clk``. Edge F is the first at which the reset synchronizer
samples ``core_rst_n`` low, and edge R the first at which it samples it high again. Each is the first rising edge after
the port changes, or the next one when the change falls inside the synchronizer's setup and hold window. The reset
reaches all eight lanes, the write path and the counters through the same number of registers, so they enter and leave
reset on the same edges.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - F+4
     - The last edge at which a key is taken. ``key<P>_ready`` is low on all eight pipes from the cycle after it.
   * - F+5
     - ``core_in_reset`` rises in the core domain. A ring-side read or request sampled at the second ring edge after
       this edge may see it (``STATUS``, ``RESET``), and one sampled at the third or later does.
   * - F+6
     - The first edge at which the lanes, the write path and the counters take their reset values. The receiver
       samples the last result before the reset at this edge.
   * - R+5
     - The last edge at which they take their reset values
   * - R+6
     - ``key<P>_ready`` rises on all eight pipes, so the first key after the reset is taken at edge R+7.
       ``core_in_reset`` falls in the core domain. A ring-side read or request sampled at the second ring edge after
       this edge may see it low, and one sampled at the third or later does.

For example, a key accepted at edge F-38 is sampled as a result at edge F+6 and is delivered, while a key accepted at
edge F-37 gets no result. A reset that is sampled low for 64 cycles (R = F+64) holds ``key<P>_ready`` low for 66
cycles.

A core reset alone:

- drops ``key<P>_ready`` one cycle before the lanes enter reset, so that no key is taken into a lane in reset,
- cancels every key accepted at edge F-37 or later, which then gets no result,
- applies a table write in all eight lanes or in none, so that the eight copies of the tables stay equal. A write whose
  memory is due at edge F+6 or earlier is applied, and a later one is never applied, neither during the reset nor
  after it. Node memory m is written at edge T+3m+2 and an entry bank at edge T+41, where T is the edge that ends the
  write's bubble, at which no key is taken. A memory that is written at edge F+6 still takes the write, because it
  samples its inputs at the same edge at which the registers in front of it clear.
- clears ``CONTROL``, the counters and their snapshot, the hit bits, the punt queue, the event FIFOs, ``PUNT_W`` and
  ``DROP_COUNT``,
- keeps the table memories,
- answers a core-side request in flight with ``RESET``, and sets ``write_aborted`` for a write in flight. The ring
  side stays usable, and refuses core-side requests with ``RESET`` while ``core_in_reset`` is high.

A ring reset alone:

- clears the staging registers, the ring master and the ring side of the bridge. ``ring_out_valid`` is low from the
  second ring cycle after ``ring_rst_n`` falls until the reset ends. In the first cycle it can still carry the answer to
  a request sampled before the reset.
- leaves the core running. A table write that was in flight may or may not be applied, and is then applied in all eight
  lanes alike. A ``HIT`` read or ``PUNT_POP`` in flight may have taken effect, and its answer is lost.
- ignores flits on ``ring_in`` while ``ring_rst_n`` is low. They get no response and leave no trace. A request in the
  first ring cycle after ``ring_rst_n`` rises is served normally.

After both resets end, keys and requests are served from the first cycle in which ``key<P>_ready`` is high and from the
first ring cycle after ``ring_rst_n`` rises.

Modes
-----

In mission mode (``func``) ``scan_en`` is low. In scan shift mode (``shift``) both clocks run at 100 MHz, ``scan_en`` is
high, every clock gate is open and the 36 chains shift from ``scan_in`` to ``scan_out``. While ``scan_en`` is high the
block's function is not defined.
