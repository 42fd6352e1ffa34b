mfib clock tree, first trials
=============================

The top's later stages (``make top-cts top-grt``) ran for the first time on the placed top of the
second floorplan, in a copy of its build folder. The clock H stands since placement, so the tree
builder only builds the top's own tree (``core_clk_top``, 10,548 sinks) and the ring clock's.
Neither trial reached global routing, and nothing from them is kept.

In top-cts-1 the tree builder gave ``core_clk_top`` 5,796 leaf buffers for 10,548 sinks, almost a
buffer a sink, with 1.22 m of clock wire, 169 ps of skew and up to 749 ps of slew at a register.
Those buffers came to 2,460 um2, and detailed placement could not legalize them (DPL-0036, 87,917
sites short), because rows stand only where the top's own cells are and most of them are fenced.
top-cts-2 took smaller buffers and clusters of 30 sinks within 60 um, and the tree came out the same
(1.18 m of wire, 755 ps of slew). It was stopped.

.. code-block:: text

   [INFO CTS-0901]  Latency 442.4 - 611.5 ps, skew 169.0 ps, largest slew at a register 748.9 ps, wire 1222094 um
   [ERROR DPL-0036] Detailed placement failed, 87917 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

The ring clock's tree is fine (484 sinks, 19.5 to 29.9 ps of skew, 59 ps of slew). The H itself
delivers the partitions' clock at 348.9 ps at SS with 21 ps of slew at their pins.

The cause is not settled. The top's sinks lie in narrow fenced bands (pair channels 3 to 4 um tall
and 585 um long, the east column, the north strip), and the builder seems to treat each one as
too far from any other to share a buffer. The next attempt builds the top's tree by region from the
H's stops, with one buffer per fence segment and clusters taken along each band, and keeps a share
of each band's rows free for those buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf buffers
     - Clock wire
     - Skew
     - Worst slew at a register
     - Result
   * - top-cts-1
     - 5,796
     - 1.22 m
     - 169.0 ps
     - 748.9 ps
     - DPL-0036, not legal
   * - top-cts-2
     - not read
     - 1.18 m
     - 165.8 ps
     - 755.4 ps
     - stopped
