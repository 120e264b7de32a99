==============================================
R9 dmp_top clock tree and global route (trial)
==============================================

The placed top of run R7 (RTL of commit 011798a, trial outline Q = 210.60 um) was taken through the
clock tree stage and a global route with the trial settings of commits 394b1bb and 2f60d19: no
setup repair in any stage, hold repaired with a margin of 6 ps, three congestion passes. The
partitions were read as the views of their clock tree database (``LANE_VIEW_SOURCE=4_cts``). The
run was stopped after global routing and was not detail-routed, because it kept overflow and missed
core_clk by 2.4 ns, and a detailed route would take hours and show nothing new about either cause.
Run with 8 threads.

1 Clock tree
============

The placed trunk, the eight partition branches, the register trees and the balance against the
partitions were built as in run R5, now on the real top. The log gives::

    core_clk trunk: 5 stages over 202.4 um to the tap at (214.6, 214.6)
    core_clk branches: 6 stages each, longest 303.5 um
    Branches 3: latest 446.5 ps, spread 57.7 ps, 6 buffers added
    Balance  3: partition pins 524.5 ps (spread 56.9), partition flops 649.2 ps, top flops 633.2 ps (spread 101.0), gap 16.1 ps
    [INFO CTS-0099]  Sinks 18232
    [INFO CTS-0100]  Leaf buffers 1047
    [INFO CTS-0102]  Path depth 9 - 10
    [INFO RSZ-0032] Inserted 713 hold buffers.

The first attempt was stopped by hand during the hold repair, because its progress table showed
the same worst endpoint (a partition's ``scan_in``, -50.7 ps) for 500 iterations. The table's worst
figure is not updated while the repair works through the other endpoints. The second attempt
finished the repair in 378 s with every endpoint above the 6 ps margin, and the whole stage took
28 minutes.

2 Global route
==============

The flow's global route step stopped after 25 minutes::

    [WARNING GRT-0115] Global routing finished with congestion.
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

Its first route allows congestion, but the incremental passes that follow each repair do not.
``top-grt`` therefore runs ``flow/dmp_top/global_route_trial.tcl`` in a trial outline. In this run
that script routed once and wrote the database, without the repair that the flow runs after global
routing. The repair is now part of the script, with the overflow allowed in its incremental passes.

The route gave 2,631 overflow (M4 1,554, M2 584, M6 425), 27.3% usage and 2.86 m of wire. Of the
overflow, 2,312 lies on the west bank's pin edge (x 240 to 250 um, y 370 to 420 um) and in the band
above the banks, and 102 in the west arm's east margin near the inner corner.

3 Figures after global route
============================

The database was timed with global-route parasitics and propagated clocks, slow and fast corner
loaded together. The worst slack of each clock is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Worst setup endpoint
   * - core_clk
     - -2,430.4 (10,607 endpoints)
     - -13.8 (24 endpoints)
     - bank 4 write data, from the write pool's ``choices``
   * - hclk
     - -631.7 (33 endpoints)
     - +1.4
     - ``ahb_hreadyout`` (this RTL predates the fix of review row C8)
   * - lane_rxclk_0 to 7
     - -394.0 to +88.7
     - +9.9 or more
     - the partitions' ``scan_out`` ports in func (100 ps budget); the lane data pins pass

The hold misses are scan shift paths between neighbouring flops and one write pool path, which
grew from the placement estimate to global-route wires. The clock arrivals at the slow corner are
listed below against the targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R9
     - Target
   * - core_clk at the top's 17,274 flops
     - 621.2 to 753.9 ps
     - 600 ps insertion
   * - core_clk at the partition pins
     - 505.1 to 572.7 ps, plus 112 to 159 ps inside
     - 100 ps skew over both levels
   * - hclk at the top's 2,872 flops
     - 343.6 to 377.0 ps
     - none stated
   * - lane_rxclk at the partition pins
     - 72.2 to 183.5 ps
     - 350 ps and 80 ps skew inside each partition

core_clk misses both targets in the grown outline. Its trunk and branches span an L of 421 um,
against 279 um in the derived outline, where run R5 measured 488 ps and 87 ps on a stub top.

The global-route wires left 1,728 slew violations, since this run had no repair after the clock
tree. The worst is ``test_mode`` (4,953 ps at the core clock mux), which has no buffer at all: it is
held by case analysis in the flow, so neither the port buffering nor repair_design touches it, and
its twelve loads (eight partitions, two clock muxes) hang on one wire from the east edge.
``scan_clk`` reaches its partition buffers with 974 ps, since the tree builder skipped that net
(CTS-0105) after placement had buffered it.

4 What followed
===============

- ``global_route_trial.tcl`` repairs slew, capacitance and hold after the route.
- ``flow/common/test_input_trees.tcl`` (before the placement repair) gives ``test_mode`` a strong
  buffer beside each load, joins them two at a time up to a buffer at the port, and lifts the
  case analysis for that session, so that the placement repair buffers the tree's long wires.
- The floorplan cuts the rows along each bank's pin edge and lowers the banks to leave a 10 um band
  above them (run R10).

Unchecked: the scan_clk slew was not fixed. Timing with the partitions' routed views and flat
timing were not run, because the top was not routed.
