mfib_part outline at 62%
========================

The first floorplan fixed the channel between facing macros at 12.1 um and took the core height
from the area. The height then fell below the macro row itself, so the outline was held at the
smallest height that fits the row and its halos, and utilization came out far below the target.

.. code-block:: text

   outline: 2 lanes, cells 5811 um2 and scan 1030 um2, free area 11034 um2 at 62%
   outline: macros and halos block 46830 um2 over 532.2 um of the row
   outline: core 667.764 x 90.180 um, utilization 51.1%

The macro row sets the height, so the free choice is how the free area is split between the
channels and the bands of rows above and below the row. We first fixed the bands at 2.16 um (eight
rows) on each side and let the channel width follow from the area. Every channel, the two entry
channels included, gets the same width.

.. code-block:: text

   outline: core 626.670 x 92.340 um, 15 channels of 8.839 um, utilization 62.0%, die 0 0 628.830 94.500

.. list-table::
   :header-rows: 1

   * - Run
     - Channel
     - Core
     - Utilization
   * - part-floorplan-1
     - 12.096 um, set by hand
     - 667.8 x 90.2 um
     - 51.1%
   * - part-floorplan-2
     - 8.839 um, from the area
     - 626.7 x 92.3 um
     - 62.0%

Utilization here is the standard-cell area with the scan flops, over the core less the macros
and their 2 um halos. The outline is close to the 630 by 96 um of the first plan. Every row
segment in the channels received taps from the end caps, and the early sign-off run passed the
tap rule on the placed layout.

Outline for a 3:2 top
---------------------

The top stacks four partitions north to south between thin columns and strips. With the 639.5 by
94.5 um partition of part-floorplan-2 (6.8:1) the top's die came out 1.73:1. The top's own outline
step showed that partitions of the same area at about 594 by 102 um give 3:2 at 62%.

The outline now starts from a target aspect of the partition's die (``FLOOR_ASPECT``). The core area
is fixed by the free area at 62% and the macros with their halos, so the aspect gives the core
height. The band above and below the macro row is that height less the row and its halos, halved
and rounded to whole rows, and the channels take the width that is left. Shorter partitions mean
narrower channels, and the outline stops with an error if a channel keeps less than 1 um of rows
between the two halos (5 um in all).

.. code-block:: text

   outline: band 5.67 um (21 rows) above and below the row, 15 channels of 6.550 um
   outline: core 592.326 x 99.360 um, utilization 62.0%, die 0 0 594.486 101.520, 5.86:1 against 5.84:1

We took 5.84:1 from the top's sizes. Stacked with the top's regions, which change little with the
partition's width, it gives a top die of about 619.8 by 412.3 um (1.50:1), against 1.47:1 at
5.7:1 and 1.49:1 at 5.8:1. With ``FLOOR_ASPECT`` at 6.77 the step gives back the old outline to the
last digit.

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Channel
     - Die
     - Top die
   * - part-floorplan-2
     - 2.16 um, fixed
     - 9.552 um
     - 639.52 x 94.50 um, 6.77:1
     - 1.73:1
   * - part-floorplan-3
     - 5.67 um, from 5.84:1
     - 6.550 um
     - 594.49 x 101.52 um, 5.86:1
     - about 1.50:1

A channel of 6.55 um leaves 2.55 um of rows between the halos. Both lanes' level logic, with the
logic that feeds each level's registers and memories, is about 560 um2 at most levels. It never fitted
into its own level's channel and bands (about 670 um2 of rows, where 900 would be needed at 62%), and
placement has always spread it over the bands and the neighbouring levels. We therefore judged the
narrower channels by placement and global route. The level paths came out better than with the wide
channels (worst -17 ps against -57 ps before any repair), and the global route ended with 4 tracks
over the cut capacity and none over the tracks.

Power grid
----------

The power grid reports 1,001 places where no M4 to M5 via fits at the ends of the macros' supply
stripes (PDN-0110). Both supply nets are connected in full (PSM-0040), and the drop has not been
analysed yet.
