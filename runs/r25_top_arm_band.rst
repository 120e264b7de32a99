=====================================================
R25 dmp_top with the partitions in the arms' outer corners
=====================================================

Run R23 built the top in the derived outline (Q = 196.56 um) with each arm's partitions centred, and
its global route overflowed over the west arm's south row of partitions, where the core's cells had
been placed on both sides of the array. This run moves each arm's 2 x 2 array to the arm's outer
corner, at the 6 um margin from the outer edges (``flow/dmp_top/macro_placement.tcl``), so the rest
of the arm joins the corner quadrant as one band along the notch. With the partitions' own Q the
array fills the arm and nothing changes. Everything else is as in R23: the netlist of run R22, a
trial with no setup repair, 8 threads, from commit 2551dd4's flow (the floorplan change made after
R23). The flow's make started a new synthesis at the clock tree step, because the RTL of run R24 had
been merged meanwhile, so it was stopped and the clock tree and later steps were run from R22's
placement with the flow's ``do-`` targets.

1 Placement
===========

The core's cells now form one region with the corner quadrant, and no cell stands beside or
between partitions. The design area is the same (54,075 um2, 36% of the core).

.. image:: ../doc/images/dmp_top_placed_r25.png
   :width: 60%

2 Global route
==============

The overflow fell from 6,570 to 11 tracks, and the wire length by 6%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2359091       1044646           44.28%             1 /  0 /  1
    M4             2271725        797449           35.10%             1 /  0 / 10
    M6             1653777        324708           19.63%             0 /  0 /  0
    Total         13125733       4258811           32.45%             2 /  0 / 11
    [INFO GRT-0018] Total wirelength: 2878860 um

3 Timing at global route
========================

The figures below were read with the global route's parasitics, as in R23.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R23
     - R25
   * - Overflow (tracks)
     - 6,570
     - 11
   * - Wire length (um)
     - 3,060,266
     - 2,878,860
   * - Hold buffers at the clock tree
     - 691
     - 591
   * - core_clk setup, SS (write pool to bank 4)
     - -2,283.6 ps
     - -2,345.1 ps
   * - core_clk setup from registers outside the pool, SS
     - not read
     - -1,690.0 ps (slot lookup into the pool's ``choices``)
   * - lane_rxclk setup, SS, worst lane
     - +83.9 ps
     - +48.5 ps (lane 6)
   * - hclk setup, SS
     - +194.7 ps
     - +254.0 ps
   * - Hold, SS and FF
     - +24.1 ps (SS)
     - +24.5 ps (SS), +6.0 ps (FF)
   * - core_clk arrival at top registers, all corners loaded
     - 316 to 691 ps
     - 334 to 665 ps

The lane inputs lose up to 35 ps, because the lane pins on the notch edges are now a band's width
from their partitions. Setup of core_clk is still set by the write pool's matching and by the slot
lookup that feeds it, which run R24 left at -507 to -597 ps alone.

4 Result
========

The floorplan change is kept. The top routes globally in the derived outline with 11 overflowed
tracks. Detailed route, extraction and sign-off were not run, because core_clk misses by 2.3 ns and
the project starts the detailed route only with timing nearly met. The clock insertion over both
levels needs the routed parasitics and was not measured.
