=================================================
R23 dmp_top in the derived outline, to global route
=================================================

The netlist of run R22 (commit 78e249f's RTL, 206,366 cells with the partitions and banks, 23,178
um2 of the top's own logic) was built for the first time in the outline derived from the top, with
Q = 196.56 um and S = 393.12 um (specification 6.6), through floorplan, placement, clock tree, shift
hold repair and a global route of three congestion passes, at 8 threads from commit 436d5d5. The
run is a trial (``TRIAL = 1``): no stage repairs setup, because the write scheduler misses core_clk
in the RTL. The partitions stood centred in each arm, as in every earlier run. The stages took 72
minutes.

1 Placement and clock tree
==========================

Placement filled 36% of the core (54,075 um2 with the partitions and banks). The picture below
shows the placed design. The core's cells fill the corner quadrant and spread into each arm on
all sides of the partition array, down to the notch and around the outer edges.

.. image:: ../doc/images/dmp_top_placed_r23.png
   :width: 60%

The clock tree step built the register tree of core_clk with 17,833 sinks and that of hclk with
2,822, hung the banks' clock pins on it, and repaired hold with 691 buffers to the 6 ps margin::

    final |       3 |     691 |            0 |    +0.1% |   6.008 |   0.000 | u_rate_adapter.s2_block[278]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 691 hold buffers.

2 Global route
==============

The route kept 6,570 overflowed tracks after its three congestion passes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2359459       1043180           44.21%             4 /  0 / 1565
    M3             2876607       1373496           47.75%             0 /  2 / 126
    M4             2270801        824199           36.30%             5 /  0 / 2322
    M5             2059624        669386           32.50%             1 /  2 / 26
    M6             1655658        438245           26.47%             3 /  0 / 2529
    M7             1903675        207198           10.88%             0 /  1 /  2
    Total         13125824       4555704           34.71%            13 /  5 / 6570

Of the 5,778 overflowed tracks that the congestion report places, 5,490 lie in the west arm between
x = 80 and 160 um and y = 190 and 280 um, over and beside the south row of partitions. All but 90 are
horizontal, in cells of three tracks or none, which are the tracks left over a partition. Their nets
are the GMP demapper's (``candidate``, ``residual``), lane input data and repair buffers: the
placement put part of the GMP demapper beside the partitions, so its wires to the corner cross the
partitions on M6.

3 Timing at global route
========================

Timing was read with the global route's parasitics at each corner. Setup of core_clk misses in the
write pool's matching, as in every run since R7; the allocation registers that the grant feeds miss
with it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Path group (SS)
     - Worst endpoint
     - Slack (ps)
   * - core_clk
     - bank 4 ``wdata_in[52]``, from the pool's ``choices``
     - -2,283.6
   * - core_clk, rate adapter outside the pool
     - ``alloc_row[24]``, fed by the grant
     - -1,761.2
   * - lane_rxclk_0 to 7
     - ``lane_rxdata`` into the partitions
     - +83.9 to +135.6
   * - hclk
     - ``u_registers.cal_a[103]``
     - +194.7
   * - hclk to core_clk (path delay)
     - ``u_config_sync.cfg_cal_select``
     - +198.6
   * - hold, core_clk and hclk
     - scan inputs
     - +24.1, +26.1

The worst path runs through 53 cells from a pool register to the bank's data pin, 3.0 ns of data
path, of which the five turns of the matching take about 2.2 ns with their fanout buffers. With all
corners loaded, core_clk reaches its top registers 316 to 691 ps after the port; the project's clock
report, which needs the routed parasitics, was not run.

4 Result
========

The top fits the derived outline at 36% of the core. The route overflows where the core's cells
were placed around the west partitions, so run R25 moves each arm's partitions to the arm's outer
corner and leaves the rest of the arm as one band joined to the corner quadrant. Setup stays
limited by the write pool. Not run: detailed route, extraction and sign-off.
