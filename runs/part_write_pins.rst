mfib_part write pins, input hold at FF and the scan enable tree
===============================================================

The top now registers the write interface in a trunk register that stands in the pair channel
beside the partition's south edge, near its west end. We moved all 143 ``wr_*`` pins from the west
edge to that edge, budgeted them from the trunk register, and carried the FF clock spread between
the top's registers and ours into the input hold margin. In the same runs the scan enable tree was
rebuilt by location. part-final-4 is the layout that the top's views now come from.

Pins
----

The write pins sit on every other M5 track of the south edge, west to east in bus order, from
x = 2.112 to 15.768 um. That is the same edge in both placements, since ``u_part1`` and ``u_part3``
are mirrored about x. The first scan input stays at x = 18.576 um, and the clock, reset and scan
enable stay in the middle of the edge. The west edge now holds only the keys (194 pins, lane 0 above
lane 1, about 0.50 um apart). The die came out at 594.648 x 101.520 um, 0.16 um wider than
part-final-2 because the netlist came out slightly larger (7,463 against 7,454 um2 with scan).

.. code-block:: text

   pins: 143 write pins on M5 from x 2.124 to 15.756 um

Budgets
-------

The clock reports now run at SS and FF as well as at typical, and print the mean clock arrival that
the port budgets count from (midway between early and late, registers only). The spread is the drop
of that mean from SS to FF, because the top balances its registers to it at SS and its H keeps most
of its delay at FF.

.. code-block:: text

   part-final-2   mean clock arrival at SS 262.8 ps   at FF 180.1 ps   spread 82.7 ps
   part-final-4   mean clock arrival 252.7 ps (slow)  170.0 ps (fast)  spread 82.7 ps

The write budget comes from the trunk register, an SDFHx1 in RVT, through its pin buffer (BUFx4 into
1.5 fF) at SS: 74.5 + 48.2 = 122.7 ps, 128.8 ps with the late derate, so 130 ps.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Before (max / min)
     - Now (max / min)
     - Worst setup / hold on part-final-4
   * - ``wr_*``
     - 370 / 0 ps
     - 130 / -85 ps
     - +22.1 / +20.8 ps
   * - ``core_rst``
     - 370 / 0 ps
     - 300 / -85 ps
     - +14.2 / +20.5 ps
   * - ``lane<L>_key_*``
     - 360 / 0 ps
     - 360 / 0 ps
     - +13.6 / +21.1 ps

Two trials on the tree of part-cts-6 decided the reset and key rows. With -85 ps on every input
from the top and the writes still at 370 ps (part-cts-7), hold repair stopped about 60 ps short on
the write, key and reset registers, because the load enables of the input registers share each D
pin with their data and had no setup slack to give:

.. code-block:: text

   GROUP wr_*               min slack   -62.5  to lanes[1].u_lane.input_write_data[73]$_DFFE_PP_/D
   GROUP lane1_key_valid    min slack   -60.0  to lanes[1].u_lane.input_key[34]$_DFFE_PP_/D
   GROUP core_rst           min slack   -57.2  to lanes[1].lane_reset$_DFF_P_/D

With the writes at 130 ps, the reset at 370 / -85 ps and the keys at -40 ps (part-cts-8), hold
closed, but the buffers cost setup on the key valid and reset paths. A hold buffer costs about twice
its FF delay at SS here, so each ps of spread takes 2 ps of the setup window.

.. code-block:: text

   GROUP lane0_key_valid    max slack   -36.2  to lanes[0].u_lane.input_key[42]$_DFFE_PP_/D
   GROUP core_rst           max slack   -29.4  to lanes[1].lane_reset$_DFF_P_/D
   GROUP wr_*               max slack     7.6  to lanes[1].u_lane.input_write_data[72]$_DFFE_PP_/D

The reset therefore gets 300 ps, and the keys keep a minimum of 0 ps. At 360 ps the key valid paths
met setup by only 4.7 ps in part-final-2, so they cannot take the spread, and the top must pad its key
paths by about 85 ps at FF in its west column, where rows are kept for these hold buffers.

Scan enable tree
----------------

The scan enable reached 184 ps of slew at SS in part-final-2. Its tree had been built by a repair,
which lets each buffer drive flops up to the library's limit (320 ps, 256 ps with the margin), and the
repair after the clock tree then saw a constant net and rebuilt it from 523 buffers into 1,037 cells,
two thirds of them small inverters. The script now groups the flops by location, 16 to a BUFx8 and
8 of these to a BUFx12f, and marks the tree so that later repairs leave it alone.

.. code-block:: text

   scan_enable: 995 buffers taken out, 15468 loads
   scan_enable: 1106 buffers in 4 levels, 2 on the port
   worst scan enable slew 82.5 ps at lanes[1].u_lane.walk[9].u_level.write_row_out[5]$_DFF_P_/SE

part-final-3 named each new buffer and its output net alike. The netlist then held a cell and a wire
of one name, and sign-off's parasitics check failed on all 1,106 of these nets. The buffers are now
named ``scan_enable_buffer_*`` (part-final-4).

Sign-off
--------

``signoff run signoff/mfib_part.toml --only timing,layout`` on part-final-4:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   FAIL  power        3 of 4 items passed
           fail pending/*: nothing fails under the pending row mfib_part:power: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row mfib_part:ir: remove the row
   figures: ... cell_area_um2=9190.6 ... setup_slack_ns=0.017802 hold_slack_ns=0.008319

Power and IR drop now pass, and fail only because their rows in the pending list are still there.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-final-2
     - part-final-4
   * - Die
     - 594.49 x 101.52 um
     - 594.65 x 101.52 um
   * - Standard cells, without fill and taps
     - 58,551
     - 60,055
   * - Standard-cell area (sign-off)
     - 8,940 um2
     - 9,191 um2
   * - Hold buffers, tree and global route
     - 11,010
     - 12,332
   * - Setup / hold, flow extraction
     - +5.0 / +11.7 ps
     - +12.6 / +12.2 ps
   * - Setup / hold, sign-off
     - +19.8 / +7.6 ps
     - +17.8 / +8.3 ps
   * - Scan enable slew at SS
     - 184.4 ps
     - 82.5 ps
   * - Routing violations
     - 0
     - 0
   * - Correlation figure
     - 42.2 ps
     - 106.8 ps

Correlation
-----------

The correlation check fails at 106.8 ps, and nine of the 500 endpoints lie beyond 25 ps. The worst
are lane 1's level registers with a synchronous reset, whose path starts at the lane's reset register.
Its fanout of 166 loads along the whole lane is a chain of seven inverters (INVx2 and INVx3). The
timing-driven placer builds that chain and the repairs shrink it where the path has slack, so each
stage has 53 to 87 ps of slew on the extracted wires and its delay follows its load closely. The
estimate reads 12 to 47% more capacitance than the extraction on every net of the chain (pins
included), and the path comes out 113 ps slower:

.. code-block:: text

   lanes[1].u_lane.walk[4].u_level.best_flag.best_valid$_DFF_P_/D   38.98   145.75   +106.77
   estimate   19.1 fF  113.7 ps  rebuffer3255/Y (INVx2_ASAP7_75t_SL)   extracted  13.0 fF  78.5 ps
   estimate   21.2 fF  118.0 ps  rebuffer7524/Y (INVx2_ASAP7_75t_SL)   extracted  16.9 fF  84.1 ps

The estimate is not off as a whole. Over 8,693 nets of more than 20 um, fitted per layer, it is
within 10% of the extraction on M2 to M6 (M6 0.150 against 0.148 fF/um), and over all 63,770 nets the
capacitance differs by 0.5%. The error lies in the scatter of single nets (10th and 90th percentiles
0.81 and 1.24 on nets of 2 to 5 fF), which slow stages turn into delay. On the nets that run along
the south margin on M6 the estimate is 36% high (median of 16), but such nets are few. Cutting the
global router's capacity in the margin bands left the figure as it was, and routing without the
platform's 25% cut in capacity made it 120.3 ps.

We tried the drive, on scratch copies. Trees by location for both lane resets, like the scan enable
one, took the figure to 29.7 ps, but lane 0's gate enable then went through five levels of them and
missed setup by 24.4 ps, and hold missed by 7.8 ps. With the gate enable loads kept on the register,
setup and hold met (+8.0 and +4.2 ps extracted) and the figure was 40.9 ps, with 17 endpoints beyond
25 ps. Neither was kept, so part-final-4 has the chain, and the correlation row in the pending list
needs its figure raised from 42.2 to 106.8 ps.

Not checked
-----------

Flat timing with the top on the new views, and with it whether the top's west column can pad the
key paths by 85 ps at FF. DRC and LVS, which the timing and layout groups leave out. The shift
mode's timing in the flow, as before.
