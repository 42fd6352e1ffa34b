mfib_part placement
===================

The partition was placed from the 62% outline with its scan flops, both lane clock gates fixed
beside the clock pin and eight chains stitched after a first global placement. Timing is at SS
with 5% derates on cells and nets and 10% on the memories, before the clock tree (ideal clocks),
after the flow's electrical repair and without any setup repair.

The first placement missed by 37.3 ps, with 69.2 ps of negative slack in all. Its worst paths
were not kept. The pin script then turned out to sort each edge's pins by bit number first, so
that bit 3 of every bus on an edge stood together and the buses were spread over the whole edge.
With the pins in bus order, the worst path moved inside level 0 and missed by 5.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins
     - Worst setup
     - Negative total
     - Worst hold
   * - part-place-1
     - interleaved by bit
     - -37.3 ps
     - -69.2 ps
     - 16.1 ps
   * - part-place-2
     - in bus order
     - -5.5 ps
     - -5.5 ps
     - 16.1 ps

Worst paths of part-place-2, one for each kind:

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Slack
   * - Read stage, longest internal match
     - ``walk[0].u_level.read_key[86]``
     - ``walk[0].u_level.node_found``
     - -5.5 ps
   * - Stage C, popcount and add
     - ``walk[8].u_level.branch.node_external_below[11]``
     - ``walk[8].u_level.address_out[7]``
     - 20.2 ps
   * - Memory read data
     - ``walk[0].u_level.u_ram.u_macro``
     - ``walk[0].u_level.node_found``
     - 47.7 ps
   * - Memory address (write target compare)
     - ``input_write_target[3]``
     - ``walk[0].u_level.u_ram.u_macro``
     - 47.9 ps
   * - Lane gate enable
     - ``idle_count[1]``
     - ``u_gate.u_cell`` (ENA)
     - 327.3 ps

The worst path runs from the key's chunk bit through 13 gates to ``node_found``, with the chunk
bit driving 18 loads at its second stage:

.. code-block:: text

     6   10.8   75.1   75.3   75.3 ^ walk[0].u_level.read_key[86]/QN (SDFHx2_ASAP7_75t_SL)
     4   13.8  120.6   75.5  150.8 v rebuffer4269/Y (INVx1_ASAP7_75t_SL)
    18   19.3   86.0   74.7  225.5 v _54164_/Y (AND2x2_ASAP7_75t_SL)
     ...
     1    0.6   16.0   50.8  692.7 v _64072_/Y (AO32x1_ASAP7_75t_L)
                            687.2   data required time
                             -5.5   slack (VIOLATED)

The gate enable has 327 ps of slack with ideal clocks. That covers the early clock at the gate
against the late clock at the enable register once the tree is built.

A global route of the placed DEF, with the lane clocks left out because they have no tree yet,
ended with no overflow after three extra iterations. Usage was 30% over M2 to M6, and 49% on M3,
the most of any layer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without taps
     - 43,544 (14,132 scan flops, 1,419 SLVT, 3.3%)
   * - Taps
     - 11,385
   * - Standard-cell area
     - 7,275 um2, 65.9% of the free core area (62% at the floorplan)
   * - Scan chains
     - 8, of at most 1,767 flops
   * - Run time, floorplan to detailed placement
     - about 40 s on 8 threads

The early sign-off run on the placed DEF passed sdc, constrained, exceptions and the tap rule,
with port budgets for the partition added to its configuration (SIGNOFF PARTIAL).

Not run yet: clock tree, setup and hold repair, detailed routing, and the shift mode's timing.
The hold figure above is with ideal clocks and says nothing about the scan chains after the tree.

Scan enable tree
----------------

Sign-off found 76 pins over the 320 ps slew limit at SS, all of them on the scan enable net (worst
381 ps at a flop's SE). The case analysis holds ``scan_en`` constant in both modes, so the flow's
repairs passed the net by and its own limit report left it out. Its 970 buffers had also been chosen
before the final placement, so that one buffer could drive flops 250 um apart.

After the electrical repair, the placement now takes that tree out, hangs all 15,468 loads on the
port and repairs the net with the case analysis lifted and 20% of the slew limit in hand. The
repair builds a tree of 525 buffers by location. The extracted report also checks the net with
the case analysis lifted. The worst scan enable slew on extracted wires at SS is now 184 ps. The tree stage's repair
doubles the tree to 1,037 buffers, which we have not traced yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Worst setup
     - Negative total
     - Worst hold
   * - part-place-3
     - 639.52 x 94.50 um
     - -147.2 ps
     - -1262.4 ps
     - 15.9 ps
   * - part-place-4
     - 594.49 x 101.52 um, new scan enable tree
     - -94.1 ps
     - -568.7 ps
     - 16.0 ps

The worst ends of part-place-4 are lane 0's idle counters (-94 ps), which the tree stage repairs as
before. The worst level path is ``walk[6].u_level.best_out[9]`` at -17.2 ps, and stage C misses by
0.8 ps.

