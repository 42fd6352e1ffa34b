Integration notes
=================

Tarporley-MFIB is delivered as one hard block, ``mfib``, which holds four copies of the hardened partition
``mfib_part``. This page gives what the chip needs to place, feed, clock and test the block. The ports and registers
are specified in the interface document, and the figures below name the run that measured them.

What is signed off
------------------

The partition ``mfib_part`` gave SIGNOFF PASS in a whole ``signoff run`` on commit 1b8323e, rebuilt from a clean
checkout (run part-signoff-3), again on commit ceddde4 (run part-signoff-4) once the top's clock gates changed the
RTL that its bench runs around it, and with the same figures on a clean build of commit 4b2aaef (run part-signoff-5)
and on part-final-26 at commits f050b3b and 6566561 (runs part-signoff-6 and -7). The top ``mfib`` is routed to GDS with its ECO, and its
last whole run, top-signoff-11 on top-final-16 (the layout of top-final-15), ended SIGNOFF OPEN: 29 checks passed, among them slack at every corner in both modes (setup +39.5 ps at SS, hold +8.5 ps at FF),
slew, DRC, routing, LVS and the partition's own run under levels. The one open item is the sign-off's static drop,
which draws each partition's power at one node (power section below). The top is therefore not signed off. The
project's own check that still misses is the global route's correlation with extraction at the top; the README and
signoff/pending give it with its figure. Release 1.3 is made from this layout (Release 1.3 notes).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``mfib``
     - ``mfib_part``
   * - Outline
     - 629.820 x 425.250 um, 1.481:1 (top-final-15)
     - 594.972 x 101.520 um (part-final-25)
   * - Routing layers
     - M1 to M7 for signals, M7 only over the partitions; M8 and M9 for power
     - M1 to M6
   * - Keys, ``key<P>_*``
     - west edge, M4, beside the partition of pipe P, in pipe order
     - ``lane<L>_key_*`` on the west edge, M4
   * - Results, ``res<P>_*``
     - east edge, M4, beside the partition of pipe P; where the partition pin lies at the punt memories' height
       (pipes 3 and 4), the pins move in order to the nearer end of the memory stack, 169.4 to 256.2 um being
       taken by the memories
     - ``lane<L>_res_*`` and ``lane<L>_evt_*`` on the east edge
   * - Register ring, ``ring_*``
     - north edge, M5, over the middle third of the partitions
     - none
   * - Clocks and resets
     - south edge, M5, under the west column
     - ``core_clk`` and ``core_rst`` on the south edge at x = 297.5 um
   * - Table writes
     - inside the block
     - ``wr_*`` on the south edge, M5, x = 2.1 to 15.8 um
   * - Scan
     - south edge, M5: the partitions' chains under their pins, ``scan_en`` and the top's chains under the east column
     - south edge, facing the pair channel

``u_part1`` and ``u_part3`` are placed MX, so every partition's south edge faces its pair channel and pipe order holds
on both edges of the block.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M9 straps of the top's grid (1.6 um wide, 21.6 um
pitch), which the chip's bumps or grid must reach. M8 runs under M9 at the same pitch, and M7 straps (0.544 um, in
pairs every 7.2 um) reach down to the top's rows and to each partition's M6 straps. The static IR-drop limit of 3% per
rail is shared out as 1.0% inside a partition and 2.0% at the top. The partition uses 0.80% (part-signoff-5). Fed over
every M9 pin, the top's grid drops 1.72% on VDD and 1.73% on VSS at the sign-off's power of 551 mW, with each
partition's current entering its straps where the top's M7 straps cross them (``make ir-spread-check`` on
top-final-15). In the pair channels' rows two of every three M7 pairs reach down to the rails, so that global route
finds M4 and M6 tracks there. The sign-off's own figure, 7.46% (top-signoff-11), draws each partition's current at one
node and is listed as open in signoff/pending. The chip's own grid and bumps must not add more than the 3% leaves.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 1.35 GHz in ``func``, 100 MHz in ``shift``
     - The top's H delivers it to the four partition pins at 312.6 ps at SS and 212.8 ps at FF, and the
       partitions' registers see it at 553.7 ps and 377.0 ps, within 0.2 ps of each other; the top's own 12,039
       core-clock registers average 570.5 ps and 391.4 ps (flat timing on top-final-15).
   * - ``ring_clk``
     - 200 MHz in ``func``, 100 MHz in ``shift``
     - Asynchronous to ``core_clk``. The two meet only in the bridge.
   * - ``core_rst_n``
     - active low, asynchronous
     - Held low for at least 64 ``core_clk`` cycles and at least 8 ``ring_clk`` cycles.
   * - ``ring_rst_n``
     - active low, asynchronous
     - Held low for at least 8 ``ring_clk`` cycles.

Each reset is synchronized in its own domain, so its clock must run while it is low. The interface document, section
Resets, gives what a reset of one domain alone does to transfers in flight, and the ready and result edges around it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``key<P>_valid``, ``key<P>_data``
     - input delay 300 ps
     - input delay 300 ps
   * - ``key<P>_ready``, ``res<P>_*``
     - output delay 330 ps
     - output delay 330 ps
   * - ``ring_*``
     - 2.5 ns on ``ring_clk``
     - 2.5 ns
   * - ``scan_*``
     - not timed (``scan_en`` held low)
     - 370 ps in, 370 ps out, on ``ring_clk`` for ``scan_in[32]`` and ``scan_out[32]`` and on ``core_clk`` for
       ``scan_en`` and the other chains

Budgets count from the mean clock arrival at the block's registers. Inside the block the partition takes its keys
and table writes from registers a few um away, and budgets them at 130 ps and -85 ps (the constraints of the partition
give the derivation).

Test
----

The block has 36 scan chains: eight in each partition and four at the top, each with its own ``scan_in`` and
``scan_out`` bit. ``scan_en`` high selects the shift path and opens every clock gate. In ``shift`` both clocks run at
100 MHz. Scan flops are swapped in after the floorplan and stitched by location, and no chain ends on a synchronizer's
first stage. ``make scan-shift`` shifts a pattern through every chain of both levels.

Memories
--------

The 26 node memories (256x128) and 8 entry banks (256x32) of each partition and the two punt memories (256x64) at
the top use the kit's example memory views, which have a typical corner only. Timing through them is derated by 10% at
every corner and is an estimate, and their layouts are abstracts. Real memories must replace them before tape-out.

Hand-off views
--------------

``make handoff`` builds every level and collects each level's GDS, LEF, Liberty at SS, TT and FF, final netlist,
SPEF and constraints by mode under ``build/handoff``, with a manifest that names the layout database, the commit and
each file's checksum.

The constraints of each mode stand alone and need nothing else in a plain OpenROAD or OpenSTA session with the
hand-off netlist and SPEF. They propagate the clocks, and every port budget counts from the clock pin of one register
that the file names, whose clock arrives at the mean of the level's registers (within 2.3 ps at SS and FF on the final
layouts). Read alone, they give the sign-off's slack within 3 ps on the worst key input and result of each mode
(project checks document, Hand-off constraints).

The partition's LEF and Liberty are written from its final database, one session a corner, from a copy of its
constraints without ``set_driving_cell``. The partition's abstract closes M1 to M6 but for a 0.54 um
band along its edge, which shows the partition's own shapes there; in that band each pin's own wire is part of the pin,
and the cuts V1 to V6 stand as obstructions, so that a top wire ends on partition metal of its own net and a top via
keeps its spacing to the partition's vias (``scripts/abstract_pins.py``). The kit has one set of extraction rules, so
one SPEF serves every corner. The top's own LEF abstract and Liberty views are written the same way from its final database, with
the partition's view of the same corner inside (``make top-own-views``); ``make handoff-top`` gave 11 files and a
manifest on top-final-16.
