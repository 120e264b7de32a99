====================
Rainier-DMP run log
====================

Every flow run that decided something is listed below, with its record. Slack is setup slack at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the stated uncertainty, read from the flow's own
reports; it is not a sign-off figure. Area is standard-cell area from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 16 12 10 10 14

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area (um2)
   * - R1
     - dmp_lane
     - clock tree, views
     - core_clk +77 placed, +50.8 after tree; lane_rxclk +580, +474
     - 0
     - +0.2 after tree
     - not routed
     - 1,564 with RAM
   * - R2
     - dmp_top
     - floorplan; placement stopped
     - -400 at floorplan
     - -576.7
     - not run
     - not routed
     - 40,027 with partitions

   * - R3
     - dmp_top
     - synthesis (CI rehearsal on a clean clone)
     - not timed
     - not timed
     - not run
     - not routed
     - 44,094 with partitions

DRC has not been run on either level. The records are:

- R1 dmp_lane through placement, clock tree and views
- R2 dmp_top synthesis and floorplan
- R3 dmp_top synthesis with the write pool
