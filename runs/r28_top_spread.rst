==========================================================
R28 dmp_top spread and padded, with a shorter clock trunk
==========================================================

Run R26 left most of its router markers where the core's cells sat densest, beside the west arm's
partitions, while about half of the free rows stayed empty, and core_clk reached the partitions'
flops 654.5 ps after the port. This run changes three things against R26, from the same RTL (commit
bc272d8) and the partition rebuilt in this session at 8 threads, which signs off with R17's figures
(setup +2.7 ps, hold +4.6 ps, 9,149 cells, ``SIGNOFF PASS``):

- the placement density addon falls from 0.20 to the partition's 0.10, and every cell keeps one
  site free on each side in global and detailed placement (commit 5b64f09);
- the core_clk trunk and partition branch buffers stand 100 um apart instead of 45 and 60 um, near
  the pitch of least delay per micron on M5 (commit 5b64f09);
- the global route step legalizes its repair buffers with a 200 um reach (commit 52c30e0, after
  the first attempt stopped, section 3).

Synthesis gives R26's netlist again (212,322 cells, 40,081 um2, Q = 197.64 um). Every stage ran with
8 threads.

1 Placement
===========

Global placement ran at a target density of 0.515 over padded cells (lower bound 0.450, addon
0.10), where R26 ran with an addon of 0.20 over bare cells, and the core's cells now cover nearly
all of the free rows. The
longer nets cost buffers: the placement repair inserted 6,125 buffers in 3,007 nets and resized
1,580 cells (3,860 buffers in R26), and took 41 minutes, most of it in the delay calculation of its
net repairs.

.. image:: ../doc/images/dmp_top_placed_r28.png
   :width: 60%

2 Clock tree
============

The trunk now has 2 stages over its 189.5 um and each partition branch 4 stages over at most
348.8 um, evened to within 14 ps at the partitions' pins. The partition branch is no longer the
long one: the register tree was balanced by adding delay on the partition side, as the clock tree
step's log shows::

    Balance  0: partition pins 341.7 ps (spread 13.8), partition flops 460.8 ps, top flops 584.9 ps (spread 63.6), gap -124.1 ps
    Balance  3: partition pins 450.1 ps (spread 13.8), partition flops 569.3 ps, top flops 580.5 ps (spread 63.6), gap -11.2 ps

At placement the top's own tree (mux, buffer and seven H-tree levels of BUFx24 over 17,872 sinks)
now sets the insertion, about 580 ps at its mean with 63.6 ps of spread, against R26's 608.7 and
624.5 ps. The clock tree step inserted 611 hold buffers and the shift session 2,725 more on 1,388
endpoints.

The shift session left 132 slew violations in shift mode, the worst 672 ps at a port buffer and
about 600 ps on scan enable leaves, on nets that func holds constant and so no repair had seen.
Run on a copy of this database, a repair of slew and capacitance in the shift session leaves 19 of
them, the worst at 444 ps, and was added to the flow afterwards (commit 5996eae). It is not in this
run.

3 Global route
==============

The first global route ended with no overflow after 17 congestion passes (6 in R26), and the
repair after it then stopped the step::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  wire12578
    [INFO DPL-0035]  wire13021
    [INFO DPL-0035]  wire12676
    [ERROR DPL-0036] Detailed placement failed.

The step's legalizer has its default reach of 100 rows (27 um), and three long-wire buffers were
placed further than that from a free row, on routes across an arm's channel crossing or the notch,
which the wider spread of the core's cells now makes. The placement stage already uses an 80 um
reach for the same reason. The step was run again with a 200 um reach for its legalizer calls
(``flow/dmp_top/pre_global_route.tcl``).

The second attempt went through (83 minutes in all). Its global route is the first one again, with
no overflow but 18% more wire than R26, most of it on M2 and M3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2396714       1283218           53.54%             0 /  0 /  0
    M3             2924455       1664947           56.93%             0 /  0 /  0
    M4             2304876        964522           41.85%             0 /  0 /  0
    Total         13318430       5414104           40.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3585485 um

Its repair found 943 slew and 20 capacitance violations and inserted 1,739 buffers in 919 nets (371
in R26), which took 41 minutes. The hold repair found 414 endpoints and stopped with RSZ-0064
(unable to repair all hold checks within margin) after inserting 4 buffers. The table below was read
on the global route's parasitics with both corners loaded, by a judging script outside the
repository, beside R26's figures from the same kind of session.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - R26
     - R28
   * - Wire length (um)
     - 3,027,731
     - 3,585,485
   * - core_clk setup, SS (write pool to bank 4)
     - -2,353.7 ps
     - -2,682.1 ps
   * - hclk to core_clk configuration crossing, 800 ps maximum delay
     - not read
     - -324.6 ps (``applied_cal_select`` to ``cfg_cal_select``)
   * - lane_rxclk setup, SS, worst lane
     - +66.3 ps (lane 1)
     - +12.7 ps (lane 4)
   * - hclk setup, SS
     - +189.0 ps
     - +122.9 ps
   * - Hold, worst
     - +24.7 ps at SS, +6.0 ps at FF
     - -5.1 ps (hclk, scan inputs of the applied TS map), -3.9 ps (lane 4's ``lane_rxdata[0]``)
   * - core_clk latency at the top's flops
     - 338 to 682 ps
     - 513.6 to 771.0 ps (``u_lane_reorder.in_word`` the latest)
   * - Slew violations, 320 ps limit
     - not read
     - 139, worst 978.8 ps on a scan input, most on scan inputs and long wires

Spreading the core has a price outside the router. Every net of the core is longer, so the
configuration crossing from the registers, whose select fans out through a chain of small buffers
and three long-wire buffers, now misses its 800 ps bound, the lane inputs of lane 4 keep only
12.7 ps, and the register tree reaches a larger region: its latest flops, the lane reorder's input
words beside the south arm, are 89 ps later than R26's latest top flop at the same step. The scan
stitching follows the placement, so scan inputs far from their previous flop carry long wires, and
most of the slew violations left are on them.

4 Detailed route
================

The router was run for its first pass only (``DETAILED_ROUTE_END_ITERATION=0`` on the command
line), with 12 threads, because this session had no time for more. The pass took 39 minutes (54 at
8 threads in R26), peaked at 47.8 GB with up to 19 GB in swap, and left 114,413 markers, against
R26's 113,574 after the same pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0   1103      0    832      0
    EOL                  0   7709      0   1843      0    979      0     57
    Metal Spacing      781   2484      0  13243      0   1213      0    168
    Recheck             36   9341      0   6101      0   2840      0    906
    Short                0  10130    403   3607     75   1891    104   1244
    eolKeepOut           0  35136      0   5732      0   4439      0    385

A first pass fixes little and its count says more of the amount of wire than of what the later
passes will leave, so this is a weak test of the change. It does not show the drop that the change
was made for: with the cells spread the router met as many conflicts, now over 18% more wire, most
of them M2 end-of-line keep-outs as before. The markers now cover the whole core, thickest in the
west half of the corner quadrant and along the band beside the west arm.

.. image:: ../doc/images/dmp_top_routed_r28.png
   :width: 60%

5 Result and next run
=====================

Spreading and padding the core's cells did not lower the router's first-pass count, and they cost
timing outside the write pool: the configuration crossing now misses its bound, lane 4's inputs
and the register tree's latest flops moved the wrong way, and slew violations remain on the longer
scan wires. The shorter trunk and branches did what they were for at placement, where the
partitions' side is no longer the long one, but the register tree of the spread core is now later
than the partitions. R26's placement is therefore the better start for the route, and the flow returns to its
density with the clock pitch and the global route step's legalizer reach of this run kept, and with the shift session's
slew repair. What the router needs to converge is not settled by one pass: the next run routes to
zero markers from whichever global route it starts, which on this machine needs a session of its
own with nothing else running.

Not run on this database: further router passes, the ECO stage, the final report, the project's
clock report over both levels, flat timing and sign-off.
