mfib second floorplan, as landed
================================

This is the floorplan and placement of commit 5600903, the first to spread the top's logic over the
regions it serves (runs top-floorplan-7 and top-place-12). The counters stand by segment in the two
pair channels, the trunk registers near their west ends, the hit bits, event FIFOs and punt queue in
the east column, the ring master, bridge and write scheduler in the north strip, and the valid-and-
ready gates in a west column of 1.62 um. The clock H is built of buffers, with repeaters along the
middle gap's four rows.

The floorplan check on the placed top:

.. code-block:: text

   FIGURE die_um 623.95 x 423.09
   FIGURE aspect 1.475
   FIGURE start_utilization_pct 62.0 (7048 um2 of cells and port buffers in 11373 um2 of rows, ...)
   FIGURE fill_west_pct 10.2
   FIGURE fill_north_pct 48.8
   FIGURE fill_east_pct 67.5
   FIGURE fill_pair01_pct 62.8
   FIGURE fill_pair23_pct 69.3
   FIGURE fill_middle_pct 5.7
   FIGURE channel_u_part0_u_part1_um 3.24
   FIGURE channel_u_part1_u_part2_um 1.37
   FIGURE channel_u_part2_u_part3_um 2.71
   FLOORPLAN CHECK PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-10
     - top-place-12
   * - Die
     - 630.1 x 412.3 um, 1.528:1
     - 623.95 x 423.09 um, 1.475:1
   * - Utilization over the top's rows at the start
     - 45.6%
     - 62.0%
   * - Worst setup, func, SS
     - -310.8 ps
     - -34.6 ps
   * - Negative total, func, SS
     - -14.7 ns
     - -0.2 ns
   * - Worst hold, FF
     - not timed
     - -3.0 ps, at the punt memories' pins
   * - Global route overflow
     - 228,150
     - 4,442

Setup is within the 37 ps allowed before routing, but hold misses at FF by 3.0 ps and global routing
still overflows, mostly at the memories and where the trunks meet the partitions' write pins. The
per-interface report of top-place-12 was overwritten by later trials and is not reproduced here.
Later trials (not landed) added rows beside the memories and hold repair at placement, and reached
+31.8 ps of setup with hold met at both corners and an overflow of 3,252, at 60.0% utilization.
