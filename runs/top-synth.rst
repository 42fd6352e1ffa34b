mfib synthesis
==============

The top is synthesized on its own, with ``mfib_part`` read as a library cell from the partition's
slow timing view and its LEF abstract. The partition's RTL stays out of the file list. The punt
memories come in as ``fakeram_256x64``. Flops stay plain here and are swapped for scan flops after
the floorplan, as at the partition.

The views are written from the partition's latest layout, one session for each corner, from a copy
of the partition's SDC without ``set_driving_cell``. The first top netlist was built against views of
the placed partition (ideal clock, 628.8 um wide). The second used the routed partition with its
extracted parasitics and propagated clock, once that existed (639.5 um wide).

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views from
     - Cells
     - Registers
     - Standard-cell area
   * - top-synth-1
     - placement
     - 34,267
     - 9,576
     - 5,513 um2
   * - top-synth-2
     - routed layout
     - 33,681
     - 9,678
     - 5,509 um2
   * - top-synth-3
     - routed layout of the 594 um partition
     - 35,999
     - 10,211
     - not split out

The RTL of the top's units changed between runs 1 and 2, and again before run 3, where the
statistics and the punt queue register their reads and the counters carry every 8 bits. Run 3
has 533 more registers. Synthesis gave it 3 ps of margin on its own estimate. Areas leave out the four partitions and
the two memories.

Almost all of the top's logic is in the statistics and the punt queue. Sorted by the region that
each cell serves (registers by unit, logic with the registers that it feeds), with the scan flops'
extra area included, the second netlist splits as follows.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cells' area
   * - East column
     - ``u_stats``, ``u_punt`` and the memories' logic
     - 5,769 um2
   * - North-west
     - ``u_ring_master``, ``u_bridge``, ``u_write_sched``
     - 437 um2
   * - West column and channels
     - ``u_reset``, key gating, port glue
     - 9 um2

Synthesis expected the clock to be met with 2 ps to spare on its own estimate of the layout. The
partition's placed view gave a minimum pulse width of about 46 ns on ``core_clk`` (the unbuffered
clock net before the tree), so the first views are only fit for setup estimates at the top.
