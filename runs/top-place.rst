mfib placement
==============

The top is placed on the second floorplan (top-floorplan-8), with the write trunk and the counters
by lane pair in the RTL (top-synth-4) and the partition's views with its write pins on its own
south edge. Flops are swapped for scan flops after the floorplan, the clock H is built before the
first global placement and the chains are stitched after it. Each port's buffer is then moved
beside its pin. Repair fixes setup, and then hold with a margin of 15 ps, at the slow corner.
Timing is with clocks ideal, 5% derates and 22 ps of setup uncertainty, wires estimated from the
placement, against the partitions' view of the same corner.

The kept run is top-place-16. The worst setup slack is -23.7 ps at SS, within the target of -37
ps, with -0.13 ns in all over 13 endpoints of the punt queue's write data. Nothing misses hold at
SS or FF in either mode. A global route of the placed top overflows by 299, against 228,150 on the
first floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-10
     - top-place-16
   * - Die
     - 630.1 x 412.3 um, 1.528:1
     - 626.5 x 424.2 um, 1.477:1
   * - Utilization over the top's rows at the start
     - 45.6%
     - 59.9% (60.0% by the floorplan check)
   * - Worst setup, func, SS
     - -310.8 ps
     - -23.7 ps
   * - Negative total, func, SS
     - -14.7 ns
     - -0.13 ns
   * - Worst hold, func, SS and FF
     - 49.1 ps, FF not timed
     - 17.9 ps and 1.6 ps
   * - Worst setup and hold, shift
     - not timed on this run
     - 150.0 ps at SS, 1.6 ps at FF
   * - Global route overflow
     - 228,150
     - 299
   * - Standard-cell area after placement
     - not read
     - 8,002 um2, 48,461 cells without taps

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - top-place-10
     - top-place-16, SS setup
     - Path in top-place-16
     - FF hold
   * - Keys to partitions
     - -35.6 ps
     - 1.0 ps
     - ``key2_valid`` to ``u_part1/lane1_key_valid``
     - 72.5 ps
   * - Key ready
     -
     - 105.8 ps
     - ``u_trunk0.key_ready[0]`` to ``key0_ready``
     - 75.7 ps
   * - Results
     - -23.2 ps
     - 131.7 ps
     - ``u_part1/lane0_res_valid`` to ``res3_valid``
     - 80.0 ps
   * - Events to the punt queue
     - -201.6 ps
     - 48.9 ps
     - ``u_part0/lane0_evt_key[26]`` to ``u_punt.key_q[26]``
     - 48.3 ps
   * - Events to the hit bits
     -
     - 124.8 ps
     - ``u_part3/lane0_evt_match`` to ``u_stats.match_q[7]``
     - 51.5 ps
   * - Write trunk, bridge to trunk
     - 58.1 ps (bridge to partitions)
     - 14.9 ps
     - ``u_bridge.command_data[22]`` to ``u_trunk1.wr_data[22]``
     - 107.7 ps
   * - Write trunk, trunk to partitions
     -
     - 43.8 ps
     - ``u_trunk1.wr_target[3]`` to ``u_part3/wr_target[3]``
     - 189.7 ps
   * - Counter step
     -
     - 290.0 ps
     - ``u_part3/lane0_evt_valid`` to ``u_counters1.step_east[14]``
     - 57.0 ps
   * - Counter read, request
     - -255.3 ps (bridge to statistics)
     - 138.0 ps
     - ``u_stats.address_q[5]`` to ``u_counters1.g_segment[0].request_lane[1]``
     - 106.5 ps
   * - Counter read, inside the channels
     - -119.2 ps (inside the statistics)
     - 65.7 ps
     - ``u_counters1.g_segment[0].take_pad[2]`` to ``u_counters1.g_segment[0].snapshot_count[1]``
     - 32.7 ps
   * - Counter read, return
     -
     - 37.8 ps
     - ``u_counters1.return_valid`` to ``u_stats.rdata[21]``
     - 74.8 ps
   * - Bridge to statistics
     - -255.3 ps
     - 243.2 ps
     - ``u_bridge.command_address[0]`` to ``u_stats.counter_read[1]``
     - 78.5 ps
   * - Statistics to bridge
     -
     - 204.3 ps
     - ``u_stats.done`` to ``u_write_sched.command_rdata[0]``
     - 54.5 ps
   * - Punt queue, bridge to queue
     - -26.7 ps
     - 163.9 ps
     - ``u_bridge.command_address[4]`` to ``u_punt.pop_request``
     - 135.5 ps
   * - Punt queue, queue to bridge
     -
     - 137.9 ps
     - ``u_punt.done`` to ``u_write_sched.command_rdata[25]``
     - 130.5 ps
   * - Punt queue, inside
     - -310.8 ps
     - -23.7 ps
     - ``u_punt.g_fifo[0].read_pointer[0]`` to ``u_punt.ram_data[28]``
     - 1.6 ps
   * - Partition reset
     - 41.7 ps
     - 115.5 ps
     - ``u_reset.part_reset[0]`` to ``u_part0/core_rst``
     - 247.3 ps
   * - Ring in
     -
     - 2168.5 ps
     - ``ring_in_data[17]`` to ``u_ring_master.in_data[17]``
     - 3.4 ps
   * - Scan in, shift
     - 7741.5 ps
     - 8414.4 ps
     - ``scan_in[34]`` to ``u_trunk0.wr_addr[5]`` (scan input)
     - 59.3 ps
   * - Scan out, shift
     - 8134.5 ps
     - 8104.2 ps
     - ``u_bridge.hold_data[37]`` to ``scan_out[32]``
     - 136.8 ps

In mode ``func`` the scan ports are false paths, as before. The FF hold column is the fast corner
with the partitions' fast view, in mode ``func`` but for the two scan rows, which are mode
``shift``.

The worst path is the punt queue's write mux. A FIFO's read pointer selects its slot, and the
select fans out through four buffers to the 128 bits of ``ram_data``:

.. code-block:: text

     1    5.1   80.3  110.7  110.7 v u_punt.g_fifo[0].read_pointer[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     5   19.5   95.5   77.2  187.9 v rebuffer11484/Y (BUFx2_ASAP7_75t_L)
    12   11.1   64.1   45.8  311.3 ^ remap21465/Y (OR2x2_ASAP7_75t_SL)
    17   15.4   61.9   47.5  358.8 ^ rebuffer9773/Y (BUFx3_ASAP7_75t_SL)
    15   13.2   54.1   49.4  512.6 ^ rebuffer20799/Y (BUFx3_ASAP7_75t_SL)
     1    0.6   23.6   62.5  702.3 ^ _49206_/Y (AND5x1_ASAP7_75t_R)
                11.6    0.0  712.4 v u_punt.ram_data[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             688.7   data required time
                             -23.7   slack (VIOLATED)

The key paths meet by 1.0 ps: a key's valid through its port buffer and the valid-and-ready gate
in the west column into the partition, against the partition's 360 ps input budget.

Clock H
-------

Slew and arrival at every H buffer and partition clock pin at SS, with the H's wires estimated from
the placement. Every slew is under 60 ps, and the four partition pins are reached within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Input slew
     - Output slew
     - Output arrival
   * - ``clock_h_riser0``
     - 19.3 ps
     - 16.4 ps
     - 30.5 ps
   * - ``clock_h_riser1``
     - 27.0 ps
     - 16.7 ps
     - 64.9 ps
   * - ``clock_h_riser2``
     - 27.3 ps
     - 16.8 ps
     - 99.4 ps
   * - ``clock_h_root``
     - 27.4 ps
     - 11.5 ps
     - 132.3 ps
   * - ``clock_h_middle``
     - 11.6 ps
     - 20.3 ps
     - 156.7 ps
   * - ``clock_h_bar1``
     - 43.5 ps
     - 21.5 ps
     - 201.6 ps
   * - ``clock_h_bar2``
     - 45.5 ps
     - 21.6 ps
     - 247.4 ps
   * - ``clock_h_split``
     - 45.5 ps
     - 36.5 ps
     - 297.5 ps
   * - ``clock_h_north``
     - 57.3 ps
     - 21.3 ps
     - 348.5 ps
   * - ``clock_h_south``
     - 57.4 ps
     - 21.3 ps
     - 348.5 ps
   * - ``u_part0`` to ``u_part3`` ``core_clk``
     - 21.4 to 21.5 ps
     -
     - 349.3 to 349.4 ps

``clock_top_root``, which drives the top's own registers, sees 11.6 ps at its input. Its tree is
built with the clock tree.

Causes and fixes
----------------

On the first floorplan almost all of the top's logic sat in one east column. The counters now sit
in the pair channels, one fenced segment per lane, and a counter read is a chain of hops of at
most 142 um. That took the statistics' paths from -255 ps to meeting. Three more causes showed on
the way.

Fences per region. With fences only in the channels, the bridge drifted into a pair channel and
the statistics' and punt queue's register ports spread over the die (-692 ps). Fences for the north
strip and the east column fixed that, but repair puts each new buffer in the fence of its driver,
so a repeater far along the trunk's drop was pulled back into the north strip and the write path
zig-zagged (-428 ps). A buffer that repair leaves outside its driver's fence now leaves the fence,
and a new buffer inside a fence's box joins it while the fence stays under 75% full.

Logic that serves several regions. The inverted core reset, which every unit takes, was grouped
with the first unit that reached it, the write scheduler, so the reset travelled through the north
strip to the counters' east ends (-124 ps). Logic that fans out to several regions now goes with
the registers that feed it, and the reset synchronizers and pipeline sit at the die's centre, in
the middle gap's stop at the clock x. The partitions' reset pins are 100 um away, and
``part_reset`` meets with 115.5 ps where the partition now asks for 300 ps of input delay.

Routing room. The global route of the first placement on this RTL overflowed by 122,859, in the
north strip, the west column and beside the memories. The north strip got a wire band sized from
a rough placement of its cells along it, the key and result pins moved to the heights of their
partition pins, each port buffer moved beside its pin, the memories turned their pins away from
the partitions, the east column got a wire band along the partitions' east edge and 1.62 um of
rows beside the memories' pins, and each pair channel a band of 0.54 um for the trunk's wires to
the partitions' write pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup
     - Negative total
     - Overflow
   * - top-place-10
     - first floorplan, counters fenced in the east column
     - -310.8 ps
     - -14.7 ns
     - 228,150
   * - trial a
     - second floorplan, fences in the channels only
     - -692.3 ps
     - -76.8 ns
     -
   * - trial b
     - fences for the north strip and the east column
     - -427.5 ps
     - -9.5 ns
     -
   * - trial c
     - repair's buffers leave their driver's fence
     - -129.9 ps
     - -0.3 ns
     - 122,859
   * - trial d
     - north band from its rough placement, pins at the partition pins' heights
     - -70.5 ps
     - -0.7 ns
     - 73,249
   * - trial e
     - port buffers beside their pins, east wire band of 6.48 um
     - -238.1 ps
     - -3.3 ns
     - 8,273
   * - top-place-11
     - the checked RTL and the new partition views
     - -200.8 ps
     - -3.4 ns
     - 9,133
   * - top-place-12
     - reset at the centre, logic of several regions with its driver, fences fill to 75%
     - -34.6 ps
     - -0.2 ns
     - 4,442
   * - top-place-13
     - channel rows rounded to the nearest, segment boxes at 69%
     - -274.7 ps
     - -1.3 ns
     - 5,576
   * - top-place-14
     - as 12, with 1.62 um of rows beside the memories
     - 31.7 ps
     - 0
     - 3,265
   * - top-place-15
     - as 14, hold repair at placement
     - 31.8 ps
     - 0
     - 3,252
   * - top-place-16
     - as 15, east band 8.64 um, pair channel bands 0.54 um
     - -23.7 ps
     - -0.13 ns
     - 299

Trials a to e ran on the same scripts in a scratch build, a to d on an earlier netlist of the same
RTL. In top-place-13 the same regions with slightly different fence boxes sent the unit reset's
buffer tree through the north strip again, and the reset registers of the bridge and the write
scheduler missed by 275 ps, so the sizing of top-place-12 stayed. Two more trials were dropped: memories
at the die's east edge with their pins west left the result ports' buffers behind the memories
(-1,094 ps), and the whole reset unit at the middle gap's west end left the partitions' reset pins
390 um away (-93 ps).

In top-place-14 the ring's inputs missed hold by up to 9.4 ps at FF, because each reaches its first
register through its port buffer alone. Hold repair at placement now adds buffers there (36 in
top-place-16).

The last two runs trade 55 ps of setup for routing room. Top-place-15 met setup by 31.8 ps but
overflowed by 3,252, at the memories and where the trunks meet the write pins. Wider bands there
took the overflow to 299 and kept setup within the target, so top-place-16 is kept. Two wider east
bands, tried in a scratch build, gave 1,225 overflow at -20.5 ps (9.72 um) and 133 overflow at
-701.5 ps (10.80 um), where the unit reset's buffer tree again ran the long way round.

What still misses
-----------------

The punt queue's write data misses by up to 23.7 ps on 13 bits, within the target but not met.
The cause is in the RTL: one cycle holds both the select decode of eight FIFOs and its fanout to
all 128 bits of the mux.

The global route still overflows by 299, most of it vertical in the east column beside the
memories (194, at most 3 tracks over a gcell) and in the die's margin beside the key pins (54).
The tightest gcell, at (609.9, 335.2) um, is at 109% of what detailed routing can fill.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              669613        152685           22.80%             1 /  0 / 18
   M3              800851        272478           34.02%             0 /  2 / 86
   M4              652512        207707           31.83%             1 /  0 /  8
   M5              621547        204019           32.82%             0 /  1 / 71
   M6              454282        142262           31.32%             1 /  0 / 22
   M7             4248806        185926            4.38%             0 /  1 / 94
   Total          7447611       1165077           15.64%             3 /  4 / 299

The unit reset is one net from the die's centre to a register in every unit, and its buffer tree
from repair takes a different shape with each placement. In top-place-13 and in the 10.80 um trial
it ran through the north strip and missed by 275 to 700 ps. Buffering it as a star from the
centre was tried and did nothing, because timing-driven global placement had already split it into
chains of buffers. A reset pipeline register at each unit's end, or one register for each region,
would make it independent of the placement.

Not done
--------

The top's own clock tree is not built, so its registers are not yet balanced to the partitions'
mean insertion and hold is with ideal clocks. The partition's key inputs carry no allowance for the
FF clock spread, so after the tree the key paths may need about 85 ps of padding in the west column
at FF, which this placement does not show. The layout was not routed in detail, the early sign-off
run was not made on this placement, and IR drop was not analysed.
