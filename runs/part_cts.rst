mfib_part clock tree
====================

The tree starts at the clock pin in the middle of the south edge. Its first buffer drives the two
lane gates, which sit beside the pin, and the ungated branch to the input registers, accept
flags, idle counters, write input registers and lane reset registers. Each gate then drives its
lane's registers and memories. The tree builder hangs every memory's clock pin on a leaf buffer of
its own, one level below the same branch points as the registers, so there is no separate macro
tree and the memories arrive with the registers (218 to 235 ps against 218 to 233 ps at typical).

After the tree the SDC is read again with ``clock_tree_built`` set, so that the port delays count
from the registers' mean arrival, and setup and hold are then repaired at the slow and fast
corners together, with 18 ps of hold margin (see the routing record for why).

Gate enables
------------

The enable of a lane gate comes from the idle counter and the accept flag, which are clocked at
the leaves of the ungated branch, while the gate itself is clocked at the root. The enable path
therefore has the cycle less the whole insertion delay. With the builder's own choice of buffers
(``BUFx10`` in RVT) the insertion was 458 to 471 ps, and the enables missed by 165 ps before any
repair:

.. code-block:: text

   [INFO CTS-0901]  Latency 457.9 - 470.5 ps, skew 12.6 ps, largest slew at a register 60.8 ps
   lanes[1].present.u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  661.68  827.00 -165.32 (VIOLATED)

We gave the builder SLVT buffers (``BUFx12f``, ``BUFx16f``, ``BUFx24``), which took the
insertion to about 300 ps, and the enables then met by 6 and 10 ps. Swapping the gates from
``ICGx1`` in RVT to ``ICGx2`` in SLVT before the tree added 25 to 30 ps, because the SLVT gate
needs less setup at SS. The swap keeps the gate's function and place, so the netlist still holds
the same clock gates.

.. list-table::
   :header-rows: 1

   * - Trial (placement of part-place-2, before repair)
     - Insertion at SS
     - Enable slack, lane 0 / lane 1
     - Worst setup
   * - Stock buffers, ``ICGx1`` RVT
     - 458 to 471 ps
     - -154.4 / -165.3 ps
     - -165.3 ps
   * - SLVT buffers, ``ICGx1`` RVT
     - 292 to 328 ps
     - +10.4 / +6.0 ps
     - -23.9 ps
   * - SLVT buffers, ``ICGx2`` SLVT
     - 292 to 328 ps
     - +40.9 / +30.3 ps
     - -23.9 ps

In the final layout the enables meet by 107 and 124 ps on extracted wires.

Slew and skew
-------------

The builder aims at 60 ps at the register pins at SS (``-max_slew 60``), which left 42 to 51 ps at
typical, under sign-off's 60 ps limit for ASAP7. A trial at 80 ps saved only 12 ps of insertion
and gave 71 ps at typical, so we kept 60. ``-max_skew 30`` bounds the skew that the builder may
spend on timing, because registers on port paths must stay within 30 ps of the mean arrival.
Clock wires are estimated as M5 (``set_wire_rc -clock``), where the tree is routed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Insertion at SS
     - Setup / hold after repair
     - Hold buffers
   * - part-cts-3
     - 14,132 registers
     - 282 to 309 ps, skew 27 ps
     - +1.7 / +6.0 ps
     - 7,938
   * - part-cts-4
     - 15,466 registers
     - 286 to 305 ps, skew 18 ps
     - +4.6 / +6.1 ps
     - 7,762
   * - part-cts-5
     - 15,466 registers, estimates from the extraction rules
     - 268 to 282 ps, skew 15 ps
     - +1.8 / +6.9 ps
     - 6,924
   * - part-cts-6
     - 594.49 x 101.52 um outline, 18 ps of hold margin
     - 260 to 280 ps, skew 19 ps
     - +14.4 / +17.2 ps
     - 8,267

Before repair, part-cts-5 missed setup by 167 ps on the idle counters, which take the key valid
input across half the partition to sit beside the gates, and hold by 34 ps on the key inputs. The tree has
459 buffers.

Most hold buffers sit in the scan chains, where each flop's QN drives the next flop's SI directly.
The SI check holds in every mode, because the library gives it no condition on SE. Of the 10,240
hold buffers in part-final-1 (tree and global route together), the ends that they serve are:

.. list-table::
   :header-rows: 1

   * - Ends
     - Hold buffers
   * - Scan inputs (SI)
     - 7,251
   * - Other logic
     - 1,718
   * - Memory inputs (50 ps of hold at every corner)
     - 881
   * - Input registers, accept flags and idle counters
     - 390

The tree stage takes about 30 s on 8 threads, with the typical-corner report.
