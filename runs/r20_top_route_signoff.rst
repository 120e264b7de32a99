================================================================
R20 dmp_top detailed route, GDS and sign-off against R17's views
================================================================

The global-route database of run R19 (frozen RTL, the partition's routed views and abstract of
run R17, trial outline with Q = 210.60 um) was detail-routed, given its final database, SPEF and
GDS, and run through every sign-off check in groups. The router ran one pass
(``DETAILED_ROUTE_END_ITERATION=0``, now the trial setting) at 8 threads from commit e2a21b7.
The flow rules of commit c545412 describe the same steps.

1 Detailed route and GDS
========================

Pin access took 5 minutes and the single pass 49.6 minutes, 58 minutes in all. The router's
memory rose to 48.2 GB, nearly all of the machine's, so nothing else can run beside it. The
markers left after the pass are listed below::

    [INFO DRT-0199]   Number of violations = 108466.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1164      0    979      0    233      0     65      0
    EOL                  0   7034      0   1733      0   1125      0     61      0     20      0      5
    Metal Spacing      379   2640      0  11622      0   1505      0    137      0     59      0      9
    Recheck             39   7624      0   5363      0   2135      0    707      0    242      0     18
    Short                0  10010    426   3411     96   2344    159   1364     84    678     31     16
    eolKeepOut           0  33894      0   5386      0   5126      0    441      0     81      0     21
    Total wire length = 2838193 um.
    Total number of vias = 2955751.

The picture below shows the router's markers (a sample of at most 10,000 of each kind, as the
router writes them) in red over the placement. They lie in the top's own logic between the two
partition quadrants and the banks in the north-east, and along the channel south of the west
quadrant, where R19's global route overflowed.

.. image:: ../doc/images/dmp_top_routed_r20.png
   :width: 60%

The top's final step extracted 211,708 nets and wrote the GDS with the partitions merged in six
minutes. The three timing views were written one corner a session, and the hand-off LEF made from
the abstract passes its check (``make top-handoff-check``). The floorplan check passes on the
placed database, with an SLVT share of 9.8% of 216,971 cells.

2 Sign-off
==========

Sign-off ran in groups with ``--only``, each into a folder of its own. With several groups side
by side, the kernel stopped the LVS group twice and the DRC group once for want of memory, and
both were run again once the routing check had finished (it alone peaked at 20 GB). The lines of the tool follow, with the pending reasons left out::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        23 of 23 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  mutants      2 of 2 items passed, 744 s
    OPEN  size         1 of 2 items passed
          fail cells: 1.7595e+05 cells (at most 60000), buffers and ties aside; 40000 planned
    PASS  equiv        6 of 6 items passed, 273 s
    OPEN  rtl          0 of 1 items passed, 3997 s
          error run: nothing behind [[retimed]] changed in the random cycles (...wdata_in[57]...)
    PASS  gatesim      20 of 20 items passed, 2659 s   (and the pending row, since removed)
    PASS  structure    7 of 7 items passed, 118 s
    PASS  crossings    7 of 7 items passed, 635 s
    PASS  placement    4 of 4 items passed, 636 s
    PASS  macros       11 of 11 items passed, 1202 s   (and the pending row, since removed)
    PASS  grid         7 of 7 items passed, 422 s
    OPEN  routing      3 of 43 items passed, 6179 s
    N/A   antenna      the kit has no antenna rules
    PASS  power        13 of 13 items passed, 679 s
    PASS  ir           2 of 2 items passed, 1323 s
    OPEN  lvs          6 of 7 items passed, 533 s
          fail shorts: 6043 shorts: VDD to VSS to _000091_ to _000291_, ...
    PASS  corners      11 of 11 items passed, 2203 s
    PASS  parasitics   3 of 3 items passed, 2201 s
    OPEN  slack        32 of 42 items passed, 2203 s
          fail setup/func/SS: -3.2293 ns, u_rate_adapter.u_pool.valid[17]$_SDFF_PN0_/QN to
               u_block_buffer.g_bank[4].u_ram.u_macro/wdata_in[54]; 11954 of 41147 endpoints miss
    OPEN  clocks       11 of 13 items passed, 4695 s
          fail slew/func/TT: 78.747 ps (at most 60), u_lane_reorder.in_word[386]$_DFF_P_/CLK
    OPEN  electrical   1 of 13 items passed, 2193 s
          fail slew/func/SS: 6358 pins over; worst _301385_/A 0.4487 ns (at most 0.32)
    PASS  exceptions   3 of 3 items passed, 4688 s
    PASS  sdc          32 of 32 items passed, 4691 s
    PASS  constrained  19 of 19 items passed, 4691 s
    PASS  levels       1 of 1 items passed              (and the pending row, since removed)
    PASS  goals        1 of 1 items passed
    OPEN  drc          3 of 23 items passed, 3217 s   (370 of 1,849 windows)
    OPEN  record       0 of 1 items passed
          error run: runs/signoff.csv has no row for dmp_top
    figures: power_mw=303.71 timed_endpoints=83068 router_violations=91019

The levels check first failed, because R19's ``make top-grt`` had merged the partition's GDS
again, with new timestamps, after the partition's own sign-off had judged it. The partition's
whole sign-off was run again on that GDS and passed as in R17 (SIGNOFF PASS, 28 passed, the same
figures), after which the levels check passes. The flow now makes the partition's GDS and the
top's global route and final steps by file rules, so that a second ``make`` leaves them alone.

The slack figures of every mode and corner are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - SS
     - TT
     - FF
   * - Setup, func
     - -3,229.3 ps (11,954 endpoints, -7,470 ns)
     - -2,103.1 ps (7,862)
     - -1,492.4 ps (4,106)
   * - Output setup, func (``scan_out`` of lanes 0 to 3)
     - -409.4 ps (8 of 385)
     - -224.8 ps (3)
     - -117.2 ps (2)
   * - Hold, func
     - +4.5 ps
     - -10.4 ps (1, ``scan_in[8]``)
     - -20.8 ps (5, ``scan_in[8]``)
   * - Setup, shift
     - +567.1 ps
     - +575.9 ps
     - +579.6 ps
   * - Hold, shift
     - -11.2 ps (1)
     - +7.9 ps
     - -8.8 ps (126)

The shift hold misses run from the AHB registers' copies of the configuration into the core's
configuration registers, which share ``scan_clk`` in shift. The global route of R19 left them at
+5.9 ps, and the detours of the routed wires took that margin. The func hold misses are on the
``scan_in[8]`` port into lane 4. Setup fails on the write pool as in every earlier run. The 6,358
slew violations at SS lie between 320 and 449 ps on data gates whose wires the one-pass route
detoured around congestion, and were not analysed one by one.

The routing check finds 91,019 rule violations, 17,983 of them shorts and cut shorts, and no open
net. LVS traces the GDS to the cells' pins and finds those shorts as 6,043 joined nets, VDD to VSS
among them. The kit has no LVS deck, so no device was extracted. Power (303.7 mW, each partition
counted with the 14.64 mW of its own run) and static IR drop (1.89% on VDD and on VSS, fed at the
M7 supply pins) pass, and both are estimates because the banks count only with their views. The
RTL check stops as on R18's synthesized netlist, and stays a ``tool:`` row.

The DRC group ran the kit's deck on 370 of the die's 1,849 windows, drawn by the tool, in 54
minutes with six jobs. The GDS holds every wire, via, pin and cell of the database. Beyond the 17
rules that stock blocks break too (264,899 markers, not judged), the deck finds 4,918 markers in 20
rules, most of them on M4 and the vias above it (``M4.AUX.3`` 1,683, ``M4.S.1`` 1,254, ``M4.S.2``
1,240, ``V4.S.1-2-3`` 327), the deck's view of the router's shorts and spacing markers::

    OPEN  drc          3 of 23 items passed, 3217 s
          fail rule/M4.AUX.3: 1683 of 'M4 may not bend' at (235.58, 314.28) in dmp_top, ...
          note: the deck ran on 370 of the die's 1849 windows; --seed draws others
          note: 264899 markers lie in 17 rules that stock blocks break too, and are not judged

3 The project's own checks
==========================

The checks over both levels ran on R20's netlist and SPEF and R17's partition. Their results are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing, func, SS
     - setup -3,229.3 ps (12,471 paths), hold +20.5 ps
   * - Flat timing, func, FF
     - hold -6.1 ps (4 paths)
   * - Flat timing, shift, SS
     - setup +572.6 ps, hold -11.2 ps (5 paths)
   * - Flat timing, shift, FF
     - hold -72.3 ps (177 paths)
   * - Clock report
     - core_clk 531.1 to 707.4 ps, skew 176.3 ps (fail); lane_rxclk 199.9 to 273.0 ps, skew
       67.2 to 67.7 ps in every partition (pass)
   * - Gray skew and elastic-buffer read path
     - Gray skew 13.1 and 16.6 ps, launch to first synchronizer 122.0 and 111.6 ps, read path
       335.7 ps, the same in all eight partitions (pass)
   * - SLVT share
     - 13.4% of 291,038 cells over both levels (pass)
   * - Scan shift
     - SCAN SHIFT PASS, 18 chains, 17,528 cycles, 39,510 scan flops (on R19's netlist, which
       detailed routing does not change)
   * - Four-state
     - FOURSTATE PASS, 6 control outputs known after reset (Yosys netlist of the RTL)
   * - Floorplan and hand-off
     - pass, both

The Gray skew script first stopped at the top, because the top's SDC leaves a variable of the
same name as one of the script's arrays. The script's arrays were renamed.

4 What remains
==============

The top is a trial and cannot pass while the write pool misses by 3.2 ns and the logic is three
times its cell limit. Within the trial, the shorts, the slew violations and the small hold misses
would need more router passes and an ECO round on the routed database. A second pass took 98
minutes in R12 and cut the markers to a quarter, and the router's 48 GB leaves no room for the
sign-off groups to run beside it.
