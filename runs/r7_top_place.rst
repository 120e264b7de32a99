=====================================
R7 dmp_top placement in a wider trial
=====================================

The synthesized top of commit 011798a was placed in an outline grown to Q = 210.60 um, with the
arm channels cut out of the rows and a placed tree on ``scan_en``, and was taken through the whole
placement stage of the flow, with its repair and legalization. A global route of the placed design
was run in a session of its own to judge routability. The partitions were read as the views written
from the partition's clock tree database (``LANE_VIEW_SOURCE=4_cts``), as in CI.

1 Causes and fixes
==================

Run R5 placed the top in an outline grown to Q = 163.08 um. Its cells filled the corner quadrant
and the arm margins to about 76%, and global routing overflowed on every layer (312,554). The
outline is now grown to Q = 210.60 um, which leaves about twice the free rows.

Global placement had put cells into the 9.5 um channels between the partitions, which carry the
wires to the partitions' pins. A placement blockage over each channel kept most cells out, but the
tap cells stayed in the rows under the blockages and then failed the legalizer's placement check
(1,924 cells). The floorplan script now cuts the rows out of the channels, so no tap cells or
standard cells are placed there (``flow/dmp_top/macro_placement.tcl``).

A few lane input buffers still land where the channels of an arm cross, more than a partition side
from the nearest row, beyond the legalizer's default reach of 500 sites by 100 rows. The placement
stage now legalizes with ``-max_displacement 80`` (um).

The placement repair (``repair_design``) did not finish in R5 and was stopped. In the first attempt
of this run, stack samples taken while its progress stood at 178,000 of 201,699 nets showed it
re-estimating the Steiner tree of one large net after each change (``primDijkstra`` under
``updateParasitics``). The only signal net above 200 loads is the scan enable behind its port
buffer, with 20,152 loads, because the flow now leaves ``scan_en`` free, as the partition's flow
does, so that it gets buffered. A hook before the repair (``flow/common/scan_enable_tree.tcl``, since renamed ``test_input_trees.tcl``)
splits that net by location into groups of at most 24 loads, one buffer at the centre of each
group, level by level. It took 2 s and gave 1,024, 64 and 4 buffers, and the repair then finished
in 48 minutes (2,860 s). How long the repair would take without the tree was not measured.

2 Results
=========

The flow's synthesis of commit 011798a gave 199,033 cells with the partitions and banks, 20,146
flops and 38,604 um2. Sign-off's size check counts 178,720 of them, buffers and ties aside, against
the 60,000 allowed. The floorplan check (``scripts/check_floorplan.py``) passes on the placed
design, and the early sign-off run on it passes its lock, placement, exception, SDC and
constraint checks (83,268 timed endpoints, 13 exceptions, every crossing bounded at 0.8 ns). Global placement
still could not reach its routability target, but with far less overflow than in R5::

    [INFO GPL-0042] Number of overflowed tiles: 110857 (20.35%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1403
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The placed design is shown below, drawn from its DEF by ``scripts/layout_picture.py``: standard
cells in blue, the partitions and banks in orange. The arm channels and the outer margins hold no
cells, and the cells gather in the corner quadrant and the arms' inner margins.

.. image:: ../doc/images/dmp_top_placed_r7.png
   :width: 60%

The repair added 3,647 buffers in 1,831 nets and resized 761 cells, and legalization moved every
cell into a row. The figures of the placed design, read with ideal clocks and placement-estimated
wires over the slow and fast corners, are listed below against R5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R5 (Q = 163.08 um)
     - R7 (Q = 210.60 um)
   * - Instances placed, with taps
     - not counted
     - 217,153
   * - Design area and core utilization
     - 54,031 um2, 52%
     - 53,918 um2, 31%
   * - core_clk setup WNS, TNS, failing endpoints
     - -2,657.7 ps, -13,533.5 ns, 12,796
     - -2,266.2 ps, -5,765.8 ns, 10,278
   * - hclk setup WNS, TNS, failing endpoints
     - -1,389.7 ps, -131.1 ns, 674
     - -621.6 ps, -7.8 ns, 33
   * - Lane clocks, setup WNS
     - -124.8 ps (lane_rxclk_2), others from -107.2 ps
     - -117.3 ps (lane_rxclk_4) to -278.8 ps (lane_rxclk_3)
   * - Hold WNS
     - +13.3 ps at FF
     - +5.5 ps (hclk), +14.9 ps (core_clk)
   * - SLVT share
     - not measured
     - 11.1% of 217,140 cells
   * - Global route overflow, usage
     - 312,554 on every layer, 73.3%
     - 2,601, 26.8%
   * - Global route wirelength
     - 3.97 m
     - 2.80 m

Of the 2,601 overflowed tracks, 2,346 lie along the pin edge of the west bank (``g_bank[0]``, x 240
to 270 um, y 360 to 420 um), where its pins face a 26 um strip that also carries the west arm's
buses to the other banks. Another 251 lie in the west arm's east margin next to the inner corner.
The global route used three congestion passes. With five, the router stopped in its fourth pass on
an internal limit::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (314, 373) usage=65535 limit=3400

The worst core_clk paths run from the write pool's grant (``u_pool.choices``) through about 60 cells
to the banks' write data, 2.99 ns against 0.73 ns. That is logic depth in one cycle, which no
placement can close. The worst hclk path is combinational from ``hresetn`` through the AHB ready to
``ahb_hreadyout``, and the port budgets leave it no time (input at 1.0 ns, output required 1.0 ns
before the edge, 2.0 ns period). The lane clocks miss at the partitions' lane data pins. Those
ports sit on the notch edges, and the grown outline puts the partitions 41.7 um inside the arms
instead of 6 um, so each input buffer drives a long wire (127 ps at the port) into a pin whose view
asks for 604 ps of setup.

3 Tool lines
============

The flow was run as the ``top-place`` target of ``flow/flow.mk`` with 8 threads. The global route
and the timing report ran on the placed database in sessions of their own::

    make top-place LANE_VIEW_SOURCE=4_cts FLOW_THREADS=8
    openroad: global_route -congestion_iterations 3 -allow_congestion -verbose   (on 3_place.odb, 4 threads)
    openroad: estimate_parasitics -placement; report_checks -group_path_count ...   (on 3_place.odb)
    signoff run signoff/dmp_top.toml -j 2 --only size --out build/signoff/top_size
    signoff run signoff/dmp_top.toml -j 2 --early build/dmp_top/results/asap7/dmp_top/base/3_place.odb
    openroad -python scripts/check_floorplan.py --level dmp_top --odb .../3_place.odb

The global route and timing sessions are not make targets. They load ``3_place.odb`` with the
flow's ``load.tcl``, as the stock stages do.

4 Not run
=========

The top was not given a clock tree, was not routed in detail and has no final database, so its
layout, timing, power, IR-drop, DRC and LVS sign-off checks were not run. Timing is with ideal
clocks and placement-estimated wires. The setup repair after placement was not run, because the
misses are logic depth in one cycle, not placement. The partitions' views come from their clock tree
database, not from the routed partition of run R6.
