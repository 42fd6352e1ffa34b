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
channels and the bands of rows above and below the row. We now fix the bands at 2.16 um (eight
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

The power grid reports 1,001 places where no M4 to M5 via fits at the ends of the macros' supply
stripes (PDN-0110). Both supply nets are connected in full (PSM-0040), and the drop has not been
analysed yet.
