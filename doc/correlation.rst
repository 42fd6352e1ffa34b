Correlation record
==================

Each stage of the flow that repairs timing does so on estimated parasitics: placement on wires
estimated from the placed pins, the clock tree on the same estimate with the tree's own wires, and
global routing on the global routes. The requirement is that the estimate after global routing lies
within 25 ps of the extracted slack on the 500 worst endpoints at every level, and that each stage's
setup margin is recorded with the error measured behind it. This page is that record.

The error of a stage is the extracted setup slack of an endpoint less the slack that the stage
estimated for it, over the 500 worst endpoints of the stage's own report. A positive error means the
estimate was pessimistic. ``make part-correlation`` measures all three stages against the final
extraction (``scripts/correlation.tcl``), and judges only the global-route stage.

Both estimates and extraction take the per-layer RC of the kit's extraction rules, from the
generated kit set-up (plan, section Generated set-up). Clock wires are estimated as M5.

Partition ``mfib_part``
-----------------------

Figures from run part-final-25 (commit edea459, rebuilt with the same figures in a clean checkout of
that commit). Setup at SS, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin held
     - Worst estimated setup
     - Mean error
     - 95% of endpoints within
     - Largest error
   * - Placement, ideal clock
     - 0
     - +36.6
     - -8.5
     - 68.2
     - -122.1
   * - Clock tree
     - 0
     - -2.0
     - +19.6
     - 88.3
     - +123.5
   * - Global route
     - 0
     - +1.1
     - -0.1
     - 11.7
     - -21.3

The global-route stage passes: no endpoint lies beyond 25 ps, and the largest error is optimistic
(-21.3 ps at lane 0's ``input_write_data[13]``, where the extraction puts 20 to 25% more on the
buffer nets beside the write pins). The extracted setup slack is +0.7 ps in the flow's own report
and +7.1 ps in sign-off's. The flow holds 18 ps of hold margin at the clock tree and global route,
because hold at the ports reads up to 14 ps worse on extracted wires.

The placement and clock-tree estimates scatter far more than the global route's (95% within 68 and
88 ps), in both directions, so no single setup margin at those stages would stand for their error.
The flow holds none there and repairs setup again at global route, where the error is small. The
earlier errors came from two causes that the global-route step now removes: wires along the die
edge, in the margins without rows, which the estimate priced like wires over rows, and small drivers
with slow edges on long legs. The margins are closed to M2, M4 and M6 and those drivers are sized up
before global routing (runs part_reset record).

History of the global-route figure:

.. list-table::
   :header-rows: 1

   * - Run
     - Largest error
     - Endpoints beyond 25 ps
     - Cause of the worst
   * - part-final-2
     - 42.2
     - 2
     - lane 0's gate enable
   * - part-final-4
     - 106.8
     - 9
     - lane 1's reset through seven small inverters
   * - part-final-7
     - 99.6
     - 12
     - key bits and the gate enable on legs in the margins (reset now by region)
   * - part-final-26
     - 34.9
     - 4
     - as part-final-7, with the kit's layer RC and the new key budget
   * - part-final-25
     - 21.3
     - 0
     - passes

Top ``mfib``
------------

Not yet measured: the top has been routed globally only on a trial copy (top-route-1), and has no
extraction. Its global-route stage holds no setup margin.
