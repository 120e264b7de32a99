=======================================================================
R10 dmp_top placement, clock tree and global route with bank pin strips
=======================================================================

The top of commit 29f1754 (RTL with the AHB reset fix of review row C8) was synthesized, placed,
given its clock tree and routed globally in the trial outline (Q = 210.60 um), with 8 threads. Two
floorplan changes followed the congestion of run R9: the rows are cut from a 6 um strip along each
bank's west pin edge, and the banks stand 10 um below the north edge instead of 5 um. The global
route ran ``flow/dmp_top/global_route_trial.tcl``, which now repairs slew, capacitance and hold on
the global-route wires with the overflow allowed. The placement and clock tree read the partition's
clock tree views, and the global route its routed views (run R11), which were written in between.

1 Results
=========

The flow's synthesis gave 195,953 cells, 20,146 flops and 38,309 um2 with the partitions and banks,
175,750 cells as sign-off's size check counts them. The placement repair took 37 minutes and the
clock tree stage 23. The figures are listed below against R7 and R9, which placed the RTL of
commit 011798a without the strips.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R7 and R9
     - R10
   * - core_clk setup, placed, ideal clocks
     - -2,266.2 ps (R7)
     - -2,749.4 ps
   * - hclk setup, placed, ideal clocks
     - -621.6 ps on ``ahb_hreadyout`` (R7)
     - -316.3 ps on the registers' map fetch (32 endpoints)
   * - Hold buffers after the clock tree
     - 713 (R9)
     - 603
   * - Global route overflow (first route)
     - 2,631 (R9)
     - 1,947
   * - core_clk setup after global route and repair, SS
     - -2,430.4 ps, 10,607 endpoints (R9, no repair)
     - -2,974.9 ps, 10,241 endpoints
   * - hclk setup after global route, SS
     - -631.7 ps (R9)
     - -508.7 ps on the map fetch (32 endpoints)
   * - Hold after global route, FF
     - -13.8 ps, 24 endpoints (R9)
     - +6.0 ps
   * - Slew violations after global route
     - 1,728 (R9)
     - 48, the worst on ``test_mode`` (4,742 ps)
   * - core_clk at the top's flops, partition pins
     - 621 to 754 ps, 505 to 573 ps (R9)
     - 632 to 726 ps, 509 to 569 ps

The repair after global routing resized 56 cells and added 665 buffers for 376 slew violations in
19 minutes, and added 98 hold buffers. Both incremental routes kept the congestion. Setup is worse
than in R9 by about 540 ps on the same grant-to-bank paths, a spread that placement alone gives
such deep logic (R7 and R10 differ by 480 ps at placement). The lane clocks fail only at the
partitions' ``scan_out`` ports, whose func budget is 100 ps, by up to 339 ps.

The floorplan check (``scripts/check_floorplan.py``) passes on the placed design: 13 macros in
their planned orientation, no cell within 1 um of a macro, channels of at most 9.52 um, pins on
their sides, routing and supply layers up to M7, 9.8% SLVT of 214,245 cells, and 20,144 scan flops
in two chains. The early sign-off run on it passes its lock, placement, exception, SDC and
constraint checks (83,268 timed endpoints, 13 exceptions)::

    SIGNOFF PARTIAL dmp_top (not signed off): 5 passed

The placed design is shown below, drawn from its DEF by ``scripts/layout_picture.py``: standard
cells in blue, the partitions and banks in orange, and a strip without rows west of each bank.

.. image:: ../doc/images/dmp_top_placed.png
   :width: 60%

2 Cause of the remaining overflow
=================================

Of the 1,940 overflowed tracks in the report, 1,803 still lie on the west bank (x 240 to 250 um,
y 370 to 420 um), and all but 57 of the overflow is horizontal. The register file's LEF blocks M1 to
M4 over the whole macro, so east to west only M6 crosses a bank, and the west bank stands where the
west arm's wires enter the corner quadrant. The strip along its pin edge freed the pin access but
not the crossing. The next floorplan should keep the banks out of that entry, for example at the
east end of the north edge or turned so that each blocks 8.4 um of height instead of 28 um.

3 Test mode tree
================

The hook for ``test_mode`` (review row C9) was judged on this run's placed database in sessions of
their own, since the placement had run before it was written, with placement-estimated wires. A
tree of two loads a buffer alone cut the worst slew from 10,538 ps (at ``u_lane_0/test_mode``) to
569 ps, but left 1,200 to 1,683 ps at the inputs of the buffers next to the port, because
repair_design passes over a net held by case analysis. Lifting the case analysis alone let
repair_design mend the east arm, but left about 3 ns at the west partitions' pins, which have no
slew limit in the partition's timing view. The hook kept does both, with a buffer beside each load.
After it and a repair_design in the same session, every ``test_mode`` load sees 8 to 44 ps, and one
slew violation is left in the whole top (343.5 ps against 320 ps, on another net). The tree is not
in this run's database.
