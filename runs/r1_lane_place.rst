=====================================================
R1 dmp_lane through placement, clock tree and views
=====================================================

The partition was synthesized at the slow corner with an elastic-buffer depth of 24, floorplanned
as a 58.9 um square at 58% utilization with the deskew RAM on the east edge and its pins facing the
logic, placed, given a stock clock tree, and its abstract and one timing view per corner were
written, each corner in its own session. RTL from commit 1e40bd4, flow settings from commit
aec8fa9, ``make lane-views`` with 4 threads, 7 min 37 s in all.

1 Figures
=========

The flow reports gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Placed
     - After clock tree
   * - Instances
     - 9,392
     - not read
   * - Utilization
     - 58%
     - 63%
   * - core_clk setup WNS
     - +77.0 ps
     - +50.8 ps
   * - lane_rxclk setup WNS
     - +579.9 ps
     - +473.6 ps
   * - 800 ps crossing bounds, worst slack
     - +462.5 ps
     - +461.2 ps
   * - Hold WNS at SS
     - -1.9 ps
     - +0.2 ps
   * - core_clk insertion and skew
     - not built
     - 149 to 204 ps, 56 ps
   * - lane_rxclk insertion and skew
     - not built
     - 219 to 292 ps, 72 ps

Synthesis gave 9,094 cells and 2,427 flops, of which every flop but the six reset synchronizer
stages became an SDFH scan flop. The SLVT share is 23.9% of cells.

2 Decisions
===========

The partition is about 9,100 cells, against the plan's estimate of 20,000. An elastic buffer of 24
entries, the deepest accepted, adds about 600 cells over 16 entries, so it brings the partition
nearest its estimate and was chosen. The scan swap was moved ahead of the floorplan, because a swap
after the floorplan left the partition at 65% instead of 58%.

3 Not checked
=============

No routing, DRC, extraction, multi-corner hold repair or sign-off run was made. The lane clock skew
of 72 ps with the stock tree is close to its 80 ps limit.
