====================================================================
R40 dmp_top of commit 4463695 with the global route's layer capacity
====================================================================

This run lays out the RTL of commit 4463695 (the count rule on the middle fill of run R38) from
run R39's clock tree database, with a global route that gives M2 and M3 less capacity
(``flow/dmp_top/layer_adjustments.tcl``), the second shift session with the mended crossing step,
one router pass at 12 threads, the fill and final steps and GDS, and sign-off. The ECO stage was
not run. The partition is the one signed off beside run R32.

1 Cause looked at
=================

Run R37's one router pass, on the platform's global route adjustment of 0.25 on every layer, left
123,257 markers: about 68,300 on M2 (36,426 end-of-line keep-outs and 11,685 shorts among them) and
34,400 on M3, against 13,100 on M4 and under 3,400 on M5 to M7. R39's global route on the same
settings used M2 at 46.1% and M3 at 49.1% of their capacity, M6 at 19.5% and M7 at 6.7%, with no
overflow. M2 and M3 also carry the cells' pin access, which the global route does not count, so the
router found those layers full where the global route saw room. The new adjustments keep more of
M2 and M3 free and leave the through routes to M4 to M7.

A first global route with 0.55 on M2 and 0.45 on M3 (0.30 on M4, 0.25 above) was still in its
overflow passes after 16 of 30 iterations and 47 minutes, and was stopped. The values kept are 0.40
on M2, 0.35 on M3, 0.30 on M4 and 0.25 on M5 to M7.

2 Global route
==============

The global route step took 75 minutes (R39 34 minutes) and 10.2 GB. Its overflow passes ran 17
iterations, and it ended with no overflow and 3,325,836 um of wire (R39 3,183,161 um, +4.5%)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2001322        985371           49.24%             0 /  0 /  0
    M3             2624807       1380370           52.59%             0 /  0 /  0
    M4             2227708        988212           44.36%             0 /  0 /  0
    M5             2244921        830273           36.98%             0 /  0 /  0
    M6             1779663        467178           26.25%             0 /  0 /  0
    M7             2029655        241345           11.89%             0 /  0 /  0
    Total         12908076       4892749           37.90%             0 /  0 /  0

Against R39, the demand on M2 fell from 1,182,865 to 985,371 and on M3 from 1,537,551 to
1,380,370, and rose on M4 to M7. The step's repair inserted 2,185 buffers in 1,096 nets and resized
373 cells (R39 837 buffers in 449 nets) in 37 minutes (R39 12 minutes), and 394 hold buffers (R39
273). The longer wires over the vias to the upper layers are the likely reason for the larger
repair; it was not traced net by net.

The second shift session ran through with the crossing step's mend (commit 1931f48): 145 hclk
endpoints of the status snapshot lay within 50 ps of shift hold (R37 253), shift hold read
-50.0 ps with their crossing uncertainty, 43 buffers mended 25 slew violations, 390 hold buffers
left +6.0 ps, and two slew violations remain in shift (383.97 ps on ``wire9415/A`` and 377.81 ps
on ``test_mode_3_02391/A``, limit 320 ps). On R39's own global route database the same session
found 7 crossing endpoints and inserted 51 hold buffers; that database was not routed.

3 Detailed route
================

One router pass at 12 threads took 39 minutes with a peak of 48.9 GB, over the machine's 48 GB,
with swap (R37 at 8 threads 65 minutes and 47.6 GB). It left 96,564 markers (R37 123,257, -22%)
and 2,855,052 um of wire (R37 2,756,150 um)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1054      0   1044      0    262      0     92      0
    EOL                  0      0   5335      0   1070      0   1052      0     60      0      7      0      1
    Metal Spacing      752      0   1784      0  10210      0   1488      0    201      0     65      0     47
    Recheck             45      0   9894      0   6404      0   2818      0   1161      0    341      0     52
    Short                0      2   6414    213   2158     78   2336    149   1621     86    701     27     75
    eolKeepOut           0      0  28635      0   3506      0   4831      0    433      0     57      0      3

By layer, against R37's pass: M2 52,062 (68,295), M3 23,348 (34,448), M4 12,525 (13,141), M5 3,476
(2,588), M6 1,171 (774). The markers on M2 and M3 fell by a quarter and a third, and those on M5
and M6 rose with the wire moved there. The wire per layer is M2 540,275 um (R37 600,190), M3
834,555 (904,719), M4 605,829 (575,733), M5 459,400 (369,866), M6 269,756 (210,056) and M7 145,235
(95,585).

A second router pass was not run, to leave time for sign-off: R32's second pass took 69
minutes and took its markers from 115,780 to 33,034.

4 Final step and sign-off
=========================

The fill step, the top's final step (extraction and the final report) and the GDS merge took 6
minutes; the ECO stage was skipped by copying the filled database to its output, as in run R37.
The final report read -2,753.1 ps of setup and -28.4 ps of hold over its corners.

Sign-off (1.6d) ran in groups, each with its own output folder, with the sign-off settings of commit
3d9d42c:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Checks
     - Verdict
     - Figures
   * - lock, design, size, structure, placement, macros, grid, levels
     - pass
     - 221,697 cells in the synthesized netlist, 200,820 as the size check counts them (at most
       321,000), 240,938 placed, 36.7% of the core
   * - frozen, antenna, rebuilt
     - not applicable
     - nothing frozen, no antenna rules in the kit, no rebuilt view listed
   * - equiv, rtl
     - pass
     - rtl: 367 of 367 outputs, 22,027 of 22,027 registers' next states and 1,344 of 1,344 macro
       inputs proved equal to the RTL, in 1,149 s
   * - crossings
     - pass (8 of 8)
     - after the entry of commit 3d9d42c; with the former entry, which named
       ``u_registers.scan_applied_entries``, it failed that entry (matches no crossing)
   * - corners, parasitics
     - pass
     - three corners; 0 of 241,267 loaded nets without parasitics at each
   * - clocks, sdc, constrained, exceptions
     - pass
     - 90,642 timed endpoints, 14 exceptions; core_clk port skew 30.6 ps at SS (limit 40), clock
       slew 27.3 ps at TT (limit 60)
   * - slack
     - open (34 of 42)
     - func setup -2,753.1 ps at SS (10,613 endpoints), -1,821.1 ps at TT (5,386), -1,307.7 ps at
       FF (3,512), write pool to the banks' write data; func hold -9.6 ps at SS, -22.1 ps at TT (1
       endpoint), -28.4 ps at FF (7) on ``scan_in[8]`` into lane 4; shift hold -6.3 ps at SS (2,
       ``ahb_hsize[0]`` into the registers), -6.0 ps at FF (7, lane 5's ``dsk_ready`` into the
       deskew control), met at TT; shift setup met
   * - electrical
     - open (7 of 13)
     - slew over 320 ps on 141 pins at SS, 14 at TT, 5 at FF in each mode, worst 384.8 ps; no
       capacitance violation
   * - power, ir
     - pass
     - 310.8 mW on the workload at TT (each partition counted with its own 14.64 mW, the register
       files only with what their Liberty states); static drop 1.92% on VDD and 1.97% on VSS
       (13.8 mV, at lane 1), limit 2%
   * - lvs
     - open (6 of 7)
     - 4,845 shorts between nets, VDD to VSS among them, from the router's markers
   * - gatesim
     - pass (24 of 24)
     - the twelve bench runs on the synthesized and on the routed netlist, from four initial
       states each (three seeds and all ones), in 2,796 s
   * - routing
     - open (3 of 44)
     - 74,584 rule violations, 13,194 of them shorts and cut shorts (M2 end-of-line keep-outs
       28,494, M3 spacing 10,115, M2 shorts 6,250), no open net and no wire outside the die, in
       8,898 s

The func hold miss on ``scan_in[8]`` is the one R32 showed (-15.6 ps at FF there): the input
reaches lane 4's scan input through three buffers in 121.7 ps at FF, against the partition view's
88.7 ps of hold. The shift hold misses are 6.3 ps or less, on other endpoints than R32's status
snapshot, which the second shift session now covers.

5 The project's timing checks
=============================

``make timing-checks-top TIMING_WORK=build/timing_r40`` on the routed netlists and SPEF of both
levels:

- Clock report (SS, func): core_clk 472.7 to 641.4 ps with 168.7 ps of skew (limits 600 and 100
  ps, fail), earliest in lane 5's elastic buffer and latest in the TS demux; lane_rxclk passes on
  lanes 4 and 5 (344.2 and 324.8 ps, 76.5 and 74.6 ps of skew) and fails on the other six (357.7 to
  462.1 ps, 78.3 to 89.2 ps), with 50.4 to 191.5 ps from the ports to the partition pins.
- Gray buses and the elastic-buffer read path pass: pointer buses 13.1 and 16.6 ps of skew and
  122.0 ps to the first synchronizer in every partition, the lane-enable bus into the core 115.0 ps
  and 510.5 ps, the read path 335.7 ps against 800 ps.
- SLVT share 11.1% of the top's own cells and 13.8% over both levels (at most 35%, pass).
- Flat timing fails: func SS setup -2,753.1 ps (11,121 paths), hold +10.3 ps; func FF hold -3.5
  ps (6 paths, the deskew control's ring accumulators and the block buffer's entry headers); shift
  SS setup +581.9 ps, hold -47.7 ps (2 paths, ``core_rst_n`` into the partitions' core reset
  synchronizers); shift FF hold -111.8 ps (25 paths between the partitions and the core on the
  scan_clk tree). Sign-off's shift hold at FF, through the partition's views, reads -6.0 ps; the
  difference was not traced.

6 Not run
=========

The ECO stage, a second router pass, the deck (over 100 minutes on R32's GDS before it was
stopped), and the hand-off views and set of the top.
