==========================================================
R26 dmp_top in the derived outline, detail-routed
==========================================================

This run builds the top from the RTL after run R24 (the rate adapter's paths outside the write
pool) in the outline derived from its own logic, with the partitions in the arms' outer corners as
in run R25, and takes it for the first time through the flow's own global route and a detailed
route. Flow of commit d5e9e9b (setup repair set apart from the trial, ``SETUP_REPAIR = 0``), the
top's final report of commit d3d650f, the partition of run R17, 8 threads throughout.

1 Synthesis and outline
=======================

Synthesis gives 212,322 cells with the eight partitions and five banks (20,694 flops), against
206,366 in run R22, and 40,081 um2. The top's own logic is 23,634 um2, so the flow derives
Q = 197.64 um and S = 395.28 um, one four-row step more than for R22's netlist, and a die of
117,185 um2 (3 Q^2).

2 Placement and clock tree
==========================

The placement fills 36% of the core (54,536 um2 with partitions and banks), with the core's cells
in one region with the corner quadrant as in R25. The placement repair inserted 3,860 buffers.
The clock tree step inserted 627 hold buffers after the tree, and the shift-mode hold repair 2,687
more on 1,406 endpoints. The core_clk trunk runs 189.5 um in 5 stages to its tap; the register
tree was buffered until the top's flops reached the partitions' flops (608.7 ps against 624.5 ps
at SS, estimated from placement).

.. image:: ../doc/images/dmp_top_placed_r26.png
   :width: 60%

3 Global route
==============

The flow's own global route, which refuses overflow, ends with none after six of its 30
congestion passes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2396266       1115297           46.54%             0 /  0 /  0
    M3             2924455       1433031           49.00%             0 /  0 /  0
    M4             2304876        841883           36.53%             0 /  0 /  0
    Total         13317982       4487845           33.70%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3027731 um

Its repairs inserted 371 buffers for slew and capacitance and 218 hold buffers. The figures below
were read on the global route's parasitics, with both corners loaded.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R25 (R22's netlist, trial)
     - R26
   * - Overflow (tracks)
     - 11
     - 0
   * - Wire length (um)
     - 2,878,860
     - 3,027,731
   * - core_clk setup, SS (write pool to bank 4)
     - -2,345.1 ps
     - -2,353.7 ps
   * - core_clk setup from registers outside the pool, SS
     - -1,690.0 ps
     - -1,802.7 ps (slot lookup into the pool's ``choices``)
   * - lane_rxclk setup, SS, worst lane
     - +48.5 ps (lane 6)
     - +66.3 ps (lane 1)
   * - hclk setup, SS
     - +254.0 ps
     - +189.0 ps
   * - Hold, SS and FF
     - +24.5 ps, +6.0 ps
     - +24.7 ps, +6.0 ps
   * - core_clk arrival at top registers, all corners loaded
     - 334 to 665 ps
     - 338 to 682 ps (the latest at bank 4's read clock)

4 Detailed route
================

The router's first pass on this database was stopped by the kernel for want of memory at 70% of
its first pass (49 GB resident, 54,665 markers then), since the machine had no swap. With a 24 GB
swap file added to the machine, the route was run again, bounded to two passes
(``DETAILED_ROUTE_END_ITERATION=1`` on the command line, the flow's default being a route to zero
markers), because a full route does not fit in a working day at this rate: the first pass took 54
minutes and left 113,574 markers, the second 64 minutes and left 31,296, with 47.8 GB at its peak
and up to 13 GB in swap. The partition's own route went from 4,758 markers to zero in eight passes, each of them about as
long as its first, so the top's full route needs about five hours more on this machine. The
second pass's markers by kind and layer were::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    742      0    250      0
    EOL                  0   1939      0    628      0    659      0     35
    Metal Spacing      556    494      0   7544      0    566      0     31
    Short                0   1517     52   1595      7    824      3     35
    eolKeepOut           0   7791      0   2031      0   2737      0    177

Most of the markers lie in the core's densest region, the part of the corner quadrant and band
next to the west arm's partitions, and along the notch's inner edge at the south arm's lane pins.
The global route showed no overflow there, so the cause is local: cell density and pin access on
M2 and M3, not track supply. The next run pads that region's cells or lowers its placement density
before it is routed again.

.. image:: ../doc/images/dmp_top_routed_r26.png
   :width: 60%

The ECO stage was not run on this database: with thousands of markers left, its reroute would
start the router over the whole die again. The fill step's database was passed to the final
report unchanged (``6_2_eco.odb`` copied from ``6_1_fill.odb`` by hand).

5 Timing and clocks on the routed database
==========================================

The final report, with the extracted SPEF read for each corner, gives a worst setup slack of
-2,615.6 ps and a worst hold slack of -25.4 ps over both corners. The project's clock report over
both levels (``make clock-report-top``, SS, func) reads:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Sinks
     - Insertion (ps)
     - Skew (ps)
     - Limits (ps)
     - Verdict
   * - core_clk
     - 18,936
     - 515.7 to 654.5
     - 138.7
     - 600, 100
     - fail
   * - lane_rxclk, each lane
     - 2,300
     - 199.9 to 270.1
     - 67.2 to 67.5
     - 350, 80
     - pass

core_clk improves on run R20 (531.1 to 707.4 ps, 176.3 ps of skew) but still misses both limits.
Its earliest flops are the top's own (the slot lists' shadow order) and its latest are in lane 2's
elastic buffer, so the partition branch is the long one: the top's register tree was balanced to
the partitions' flops at placement, and the routed wires of the arm branches added more than the
estimate.

Flat timing of both levels (``make flat-timing-top``, the top's SPEF joined to R17's partition at
its pins) reads func setup -2,615.6 ps at SS (10,268 paths, -5,367 ns), func hold +21.7 ps at SS
and -0.3 ps at FF (1 path), shift setup +521.6 ps at SS, and shift hold -50.5 ps at SS (126 paths)
and -102.4 ps at FF (864 paths).

6 Sign-off
==========

Sign-off ran in groups with ``--only``, each into a folder of its own, from commit d3d650f. The
layout group passes::

    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 119 s
    PASS  grid         7 of 7 items passed, 323 s
    PASS  placement    4 of 4 items passed, 336 s
    PASS  macros       11 of 11 items passed, 340 s
    PASS  levels       1 of 1 items passed, 0 s

Sign-off counts 191,584 logic cells (212,309 synthesized, 225,158 placed, 259,576 over both
levels) and 20,694 registers. Its goals check failed in that group only because the goal's
formula needs the bench's figure, which the group did not run. LVS traces the GDS to the cells'
pins and finds 1,512 shorts between nets, VDD to VSS among them, from the router's 4,037 shorts
and cut shorts; its other six items pass::

    OPEN  lvs          6 of 7 items passed, 633 s
          fail shorts: 1512 shorts: VDD to VSS to _000780_ to _000933_, _152731_ to scan_out[6], ...

The timing group's slack, corners and parasitics checks finished before this record was written;
its clocks, SDC, constraint and exception checks had not. Setup fails in the write pool at every
corner: -2,615.6 ps at SS (9,758 endpoints), -1,658.0 ps at TT and -1,142.6 ps at FF, from the
pool's ``choices`` into bank 4's write data. Func hold fails by 7.2 ps at SS, 19.2 ps at TT and
25.4 ps at FF on ``scan_in[8]`` into lane 4 (one or two endpoints), and shift hold by 0.5 ps at SS
(1 endpoint), 15.9 ps at TT (5) and 38.5 ps at FF (829), on lane 7's deskew outputs into the
core's registers. The electrical check finds 4,514 slew violations at SS (85 at TT, 36 at FF),
worst 512.4 ps against 320 ps, and two to four capacitance violations (26.8 fF against 23.04 fF).
The hold, slew and capacitance misses are what the ECO stage is for, once the route is complete.

7 Result and next run
=====================

The derived outline routes globally without overflow and its timing outside core_clk is met at
global route, so the floorplan of R25 is kept. The detailed route is the next limit: the full
route needs about five hours and the machine's whole memory with swap, so the next session starts
it first, from this run's global route, after the dense region beside the west arm's partitions
has been padded or spread. The core_clk branch into the partitions is the long one over both
levels and is shortened in the same run. Not run on this database, or not finished when this record was written: the ECO stage, the
routing, deck DRC, clocks, SDC, power, IR and logic checks of sign-off, and the Gray-bus, SLVT-share and
hand-off targets.
