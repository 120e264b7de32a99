=================================================
R32 dmp_top of the mended RTL, to the clock tree
=================================================

This run lays out the top's RTL with the mends of the bring-up, client restart, marker, calendar
realignment, request, core reset and interrupt defects and the fill rule's partial mend of run R30
(commit a3e004e), with the flow of run R31 (commit 8eb30a3): R26's placement density, the core_clk
trunk and branch buffers 100 um apart, the 200 um legalizer reach of the global route step and the
shift slew repair. The partition is the one rebuilt and signed off beside run R31. Every stage ran
with 6 threads, beside the bench, seed and CI runs of the same commit, so its step times are longer
than R31's.

1 Synthesis and placement
=========================

Synthesis gives 219,617 cells and 41,087 um2 (R31 218,935 and 40,994 um2), so the top's own logic
is 24,640 um2 and the derived outline keeps Q = 201.96 um. The placement repair inserted 3,825
buffers in 1,860 nets (R31 4,185) and took 29 minutes::

    [INFO IFP-0104] Effective utilization:                0.346
    [INFO RSZ-0038] Inserted 3825 buffers in 1860 nets.

.. image:: ../doc/images/dmp_top_placed_r32.png
   :width: 60%

2 Clock tree
============

The clock tree step inserted 6 long-wire buffers and 571 hold buffers (R31 831). The timing below
was read on the clock tree database with placement parasitics, before the shift session, at SS
unless stated.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Check
     - R32 at the clock tree
     - R31 at the clock tree
   * - core_clk setup (bank 4 write data, write pool)
     - -2,176.0 ps
     - -2,333.8 ps
   * - hclk to core_clk configuration crossing (800 ps bound)
     - -33.1 ps (lane 2 cfg_enable)
     - -47.6 ps (lane 2 cfg_enable)
   * - lane_rxclk setup, worst lane
     - +80.2 ps (lane 0)
     - not read
   * - hclk setup
     - +268.0 ps
     - +256.7 ps
   * - Hold, worst
     - +2.9 ps
     - +6.0 ps

In R31 the global route step's repair turned the configuration crossing from -47.6 ps at the clock
tree to +112.1 ps. The lane clocks reach the partitions' lane_rxclk pins 76.2 to 189.6 ps after
their ports (late, SS), against R31's 80.4 to 192.8 ps at global route, so with the partition's own
213.6 to 284.2 ps the latest lane flops stand about 360.4 to 473.8 ps after the ports, over the
350 ps limit on every lane (a sum of the two levels, not a measurement over both levels).

The shift session found 16 slew violations in shift mode and repaired them with 21 buffers (R31
23 and 35), and then inserted 2,597 hold buffers on 1,422 endpoints, from a worst shift hold of
-89.6 ps to +5.6 ps::

    [INFO RSZ-0034] Found 16 slew violations.
    [INFO RSZ-0046] Found 1422 endpoints with hold violations.
    worst slack min 5.6

3 Not run
=========

The global route was still running when the results above were written, and no detailed route, ECO stage, sign-off, flat timing or clock report over both levels was run on
this layout. The top therefore stays not signed off, with core_clk set by the write pool (design
review T3).
