====================================================================
R32 dmp_top of the mended RTL, routed with two router passes
====================================================================

This run lays out the top's RTL with the mends of the bring-up, client restart, marker, calendar
realignment, request, core reset and interrupt defects and the fill rule's partial mend of run R30
(commit a3e004e), with the flow of run R31 (commit 8eb30a3): R26's placement density, the core_clk
trunk and branch buffers 100 um apart, the 200 um legalizer reach of the global route step and the
shift slew repair. The partition is the one rebuilt and signed off beside run R31. The stages up to
the shift session ran with 6 threads, beside the bench, seed and CI runs of the same commit, so
their step times are longer than R31's. The global and detailed routes ran later with 8 threads
from the shift session's database. The RTL of this run is that of commit a3e004e. The insert stop
of run R34 came after it and is not in this layout.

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

3 Global route
==============

The global route ran from the shift session's database with 8 threads in 33 minutes and 9.4 GB.
It ended with no overflow and 3,027,394 um of wire (R31 3,194,773 um), with M2 at 44.5% and M3 at
47.7% of their resources. Its repair inserted 278 buffers for 157 slew and 3 capacitance
violations and 246 hold buffers on 218 endpoints, and found no antenna violation. The top then
has 232,320 cells. The timing below was read on the global route database with global-route
parasitics, at SS unless stated.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Check
     - R32
     - R31
   * - core_clk setup (write pool into the banks' write data)
     - -2,230.3 ps
     - -2,473.2 ps
   * - hclk to core_clk configuration crossing (800 ps bound)
     - +110.5 ps
     - +112.1 ps
   * - lane_rxclk setup, worst lane
     - +51.2 ps (lane 6)
     - +89.7 ps (lane 0)
   * - hclk setup
     - +279.8 ps
     - +258.5 ps
   * - Hold, worst
     - +6.0 ps
     - +6.0 ps
   * - Slew violations
     - 3 (output ports, worst 342.2 ps against 320 ps)
     - 22

4 Detailed route
================

The detailed route was bounded to two router passes (``DETAILED_ROUTE_END_ITERATION=1`` on the
command line), as in run R26, because a route to zero markers does not fit in a working day on this
machine. The first pass took 54 minutes and left 115,780 markers, the second 69 minutes and left
33,034, with 47.5 GB at its peak (R26 113,574 and 31,296). The second pass's markers by kind and
layer were::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    750      0    290      0
    EOL                  0   2064      0    724      0    741      0     46
    Metal Spacing      481    533      0   7293      0    584      0     82
    Short                0   1755     83   1643     17    894      6     53
    eolKeepOut           0   8310      0   2345      0   3061      0    249

The routed wire is 2,624,146 um. The markers spread over the whole corner quadrant and band, and
are densest beside the west arm's partitions, where R26 had them too.

.. image:: ../doc/images/dmp_top_routed_r32.png
   :width: 60%

As in R26, the ECO stage was not run on this database, because with thousands of markers left its
reroute would start the router over the whole die. The fill step's database was passed to the
final report unchanged (``6_2_eco.odb`` copied from ``6_1_fill.odb`` by hand). The final report,
with the extracted SPEF read for each corner, gives a worst setup slack of -2,487.4 ps and a worst
hold slack of -15.6 ps over both corners.

5 Clocks and flat timing over both levels
=========================================

The project's clock report (``make clock-report-top``, SS, func) measures each clock from its port
over both levels, with the partition's routed netlist and SPEF of this session's rebuild. It is
the first measurement of lane_rxclk from the ports on a routed top since run R12.

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 14 16 16

   * - Clock
     - Sinks
     - Insertion (ps)
     - Skew (ps)
     - Port to partition pin (ps)
     - Verdict
   * - core_clk
     - 20,023
     - 458.7 to 626.2
     - 167.6
     -
     - fail (600, 100)
   * - lane_rxclk_0
     - 2,300
     - 289.1 to 368.5
     - 79.4
     - 89.0 to 101.1
     - fail
   * - lane_rxclk_1
     - 2,300
     - 307.5 to 388.7
     - 81.1
     - 105.0 to 118.6
     - fail
   * - lane_rxclk_2
     - 2,300
     - 304.3 to 385.3
     - 81.0
     - 104.0 to 117.7
     - fail
   * - lane_rxclk_3
     - 2,300
     - 332.0 to 416.2
     - 84.2
     - 129.5 to 146.3
     - fail
   * - lane_rxclk_4
     - 2,300
     - 258.2 to 333.7
     - 75.6
     - 58.2 to 66.5
     - pass
   * - lane_rxclk_5
     - 2,300
     - 250.3 to 324.9
     - 74.6
     - 50.4 to 57.8
     - pass
   * - lane_rxclk_6
     - 2,300
     - 314.0 to 395.8
     - 81.8
     - 112.0 to 126.4
     - fail
   * - lane_rxclk_7
     - 2,300
     - 288.2 to 368.0
     - 79.8
     - 87.7 to 100.2
     - fail

The lane limits are 350 ps of insertion and 80 ps of skew. The routed top carries the lane clocks
to the partition pins in 50.4 to 146.3 ps, less than the global-route estimate of 80.4 to 184.7 ps,
and the partition's own tree then adds about 200 to 270 ps. Only lanes 4 and 5, whose ports lie
nearest their partitions, meet both limits. The lane ports are fixed on the notch edges by the
requirements, so the partition's tree, over the 200 ps that specification 6.8 leaves it, is the
part to shorten. core_clk misses both limits, with the earliest flops in lane 5's elastic buffer
and the latest in the write pool's payload.

Flat timing of both levels (``make flat-timing-top``, the top's SPEF joined to the partition's at
its pins) reads func setup -2,487.4 ps at SS (10,170 paths), func hold +21.5 ps at SS and -7.5 ps
at FF (20 paths, in the deskew control's ring accumulators), shift setup +541.7 ps at SS, and
shift hold -50.9 ps at SS (254 paths, from ``core_rst_n`` into the partitions' core reset
synchronizers). The Gray-bus skew and the elastic-buffer read path pass in all eight partitions
(13.1 and 16.6 ps, 335.7 ps), and the SLVT share is 11.8% in the top's own cells and 14.4% over
both levels, against 35%.

6 Sign-off
==========

Sign-off ran in groups with ``--only``, each into a folder of its own, with the sign-off settings
of commit e77ddf0. Two of its entries were stale for this RTL and were mended first: the
``[[retimed]]`` list named the deskew flags' stuff lane, which the present RTL keeps in no
register (the rtl check stopped on it at once), and the crossings check found the reload,
loaded-calendar and lane-enable synchronizers that the reset and interrupt mends added, with no
``[[crossing]]`` entry. The layout group passes::

    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  grid         7 of 7 items passed, 320 s
    PASS  placement    4 of 4 items passed, 338 s
    PASS  macros       11 of 11 items passed, 1209 s
    N/A   antenna      the kit has no antenna rules

Crossings, equivalence, parasitics, corners, clocks, SDC, constraints, exceptions and power
pass. The clocks check failed only on its pending row from run R20 (a clock slew that this layout
no longer has), and the row was removed::

    PASS  crossings    8 of 8 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 3023 s
    PASS  corners      11 of 11 items passed, 3025 s
    FAIL  clocks       13 of 14 items passed, 6707 s
          fail pending/*: nothing fails under the pending row dmp_top:clocks: remove the row
    PASS  sdc          32 of 32 items passed, 6710 s
    PASS  constrained  19 of 19 items passed, 6710 s
    PASS  exceptions   3 of 3 items passed, 6706 s
    PASS  power        13 of 13 items passed, 1044 s
    figures: period_ns=0.8 setup_slack_ns=-2.4874 hold_slack_ns=-0.05086 timed_endpoints=89798

Setup fails in the write pool at every corner, hold on a few endpoints, and the electrical check
on the slew and capacitance that the ECO stage would repair::

    OPEN  slack        34 of 42 items passed, 3025 s
          fail setup/func/SS: -2.4874 ns (at least 0), u_rate_adapter.u_pool.choices[68]$_DFF_P_/QN
               to u_block_buffer.g_bank[3].u_ram.u_macro/wdata_in[41]; 9665 of 44521 endpoints miss
    OPEN  electrical   1 of 13 items passed, 3018 s
          fail slew/func/SS: 3652 pins over; worst _405460_/A 0.4722 ns (at most 0.32)

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - SS
     - TT
     - FF
   * - func setup
     - -2,487.4 ps (9,665)
     - -1,579.7 ps (5,828)
     - -1,103.5 ps (3,820)
   * - func hold
     - met
     - -8.1 ps (1, ``scan_in[8]``)
     - -15.6 ps (20, ``scan_in[8]``)
   * - shift hold
     - -50.9 ps (257)
     - -19.5 ps (121)
     - -7.6 ps (33)
   * - Slew violations
     - 3,652
     - 44
     - 23
   * - Capacitance violations
     - 4
     - 5
     - 7

The shift hold misses are on the status snapshot into the registers (``snap_bip_count`` to
``bip_count``). LVS traces the GDS to the cells' pins and finds 1,569 shorts between nets, VDD to
VSS among them, from the router's shorts and cut shorts. Its other six items pass::

    OPEN  lvs          6 of 7 items passed, 590 s
          fail shorts: 1569 shorts: VDD to VSS to _001042_ to _001062_, ...

The rtl check stops after 2,516 s as on R18's and R20's netlists, because its random runs bring no
block into the write pool::

    OPEN  rtl          0 of 1 items passed, 2516 s
          error run: nothing behind [[retimed]] changed in the random cycles
          (u_block_buffer.g_bank[4].u_ram.u_macro/wdata_in[57], ... and 22 more)

The project's lockstep run of R32's synthesized netlist beside the RTL of commit a3e004e
(``make retimed-check-top``) stands in and passes (4 seeds, 68,876 core cycles, 29 cycles with a
bank writing an inserted idle, 622 stuffed rows). The partition was signed off again beside this
run, from its views of this session's rebuild, and gives ``SIGNOFF PASS dmp_lane`` (28 passed,
setup +2.7 ps, hold +4.6 ps).

The routing, deck and IR checks were stopped unfinished after about 100 minutes, the deck at 157
of the die's 337 windows, so they give no verdict on this layout.
