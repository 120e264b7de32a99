====================
Rainier-DMP run log
====================

Every flow run that decided something is listed below, with its record. Slack is setup slack at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the stated uncertainty, read from the flow's own
reports, except where a row says sign-off. Area is standard-cell area from synthesis unless a row
gives another.

.. list-table::
   :header-rows: 1
   :widths: 6 10 18 22 8 14 10 8 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R1
     - dmp_lane
     - clock tree, views
     - core_clk +77 placed, +50.8 after tree; lane_rxclk +580, +474
     - 0
     - +0.2 after tree
     - not routed
     - not run
     - 1,564 with RAM
   * - R2
     - dmp_top
     - floorplan; placement stopped
     - -400 at floorplan
     - -576.7
     - not run
     - not routed
     - not run
     - 40,027 with partitions
   * - R3
     - dmp_top
     - synthesis (CI rehearsal on a clean clone)
     - not timed
     - not timed
     - not run
     - not routed
     - not run
     - 44,094 with partitions
   * - R4
     - dmp_lane
     - routed, GDS, views, sign-off (FAIL)
     - core_clk +20.5, lane_rxclk +471.9 (sign-off, SS)
     - 0
     - func +3.5 at FF; shift -3.9 at FF
     - 0
     - 0
     - 1,601 cells, 58.88 um square
   * - R5
     - dmp_top
     - trunk and trees on a stub top to global route; synthesized top (commit 2e40108) placed as
       a trial with Q grown to 163.08 um
     - stub core_clk -118.8 (scan ports); trial core_clk -2,657.7 placed, ideal clocks
     - trial -13,533.5
     - stub +6.0 at FF; trial +13.3 at FF, ideal clocks
     - stub 0; trial 312,554
     - not run
     - 39,382 with partitions
   * - R6
     - dmp_lane
     - routed, GDS, views, sign-off (PASS)
     - +13.6 worst over both clocks (sign-off, SS)
     - 0
     - func +3.7 at FF; shift +3.7 at FF
     - 0
     - 0
     - 1,638 cells, 58.88 um square
   * - R7
     - dmp_top
     - synthesized top (commit 011798a) through the placement stage with repair and
       legalization, Q grown to 210.60 um; global route in a session of its own
     - core_clk -2,266.2, hclk -621.6, lane clocks -117.3 to -278.8 (placed, ideal clocks)
     - core_clk -5,765.8
     - +5.5
     - 2,601
     - not run
     - 38,604 with partitions
   * - R8
     - dmp_top
     - synthesis of commit 394b1bb and of a write pool with registered grants, timed without wires
     - core_clk -804.3, hclk -245.9; -726.6 with registered grants (ideal clocks, no wires)
     - -1,060.6 (all clocks)
     - not run
     - not routed
     - not run
     - 38,339 with partitions
   * - R9
     - dmp_top
     - placement of R7 through the clock tree and a global route (trial settings); not
       detail-routed
     - core_clk -2,430.4, hclk -631.7 (global route, propagated clocks)
     - -6,648.2 (all clocks)
     - -13.8 at FF (24 endpoints)
     - 2,631
     - not routed
     - 38,604 with partitions
   * - R10
     - dmp_top
     - synthesized top (commit 29f1754) with the bank pin strips, through placement, clock tree and
       a global route with repair (trial settings); not detail-routed
     - core_clk -2,974.9, hclk -508.7 (global route with repair, propagated clocks)
     - -6,918.7 (all clocks)
     - +6.0 at FF
     - 1,947 (first route)
     - not routed
     - 38,309 with partitions
   * - R11
     - dmp_lane
     - rebuilt from the clock tree database of the R6 flow: routed, GDS, views, sign-off (PASS)
     - +13.6 worst over both clocks (sign-off, SS)
     - 0
     - func +3.7 at FF; shift +3.7 at FF
     - 0
     - 0
     - 1,638 cells, 58.88 um square
   * - R12
     - dmp_top
     - R10's global-route database detail-routed (two passes), final database, SPEF and GDS with
       the partitions merged; sign-off groups run (trial settings)
     - core_clk -3,308.7 (sign-off, SS, extracted)
     - -7,053 (core_clk endpoints, sign-off)
     - func -37.2 at SS; shift -270.8 at SS
     - 1,947 at the global route (R10)
     - 25,541 router markers (3,377 shorts)
     - 38,309 with partitions
   * - R13
     - dmp_top
     - synthesized top (commit d2d43b1) with the banks at the east end and the scan_clk trunk,
       through placement, clock tree and a global route with repair (trial settings); not
       detail-routed
     - core_clk -2,741.8, hclk +242.5 (global route with repair, propagated clocks)
     - -7,174.2 (all clocks)
     - +1.7 at FF
     - 516 (first route)
     - not routed
     - 38,314 with partitions
   * - R15
     - dmp_top
     - frozen RTL (commit c7a9ad8) through placement, clock tree, shift balance and hold, global
       route in the trial outline
     - core_clk -3,063.4, hclk +235.6, lane clocks -352.0 (``scan_out``) at global route
     - -7,450.8
     - +6.1
     - 735
     - not run
     - 38,258 with partitions
   * - R16
     - dmp_lane
     - commit 59bb0a9 routed, GDS, views, sign-off (FAIL on record only)
     - +2.7 worst over both clocks (sign-off, SS)
     - 0
     - func and shift +4.6 at FF
     - 0
     - 0
     - 1,631 cells, 59.00 um square
   * - R17
     - dmp_lane
     - rebuilt from a clean folder (RTL c7a9ad8, flow of R16): routed, GDS, views, sign-off
       (PASS) and own checks (pass)
     - +2.7 worst over both clocks (sign-off, SS)
     - 0
     - func and shift +4.6 at FF
     - 0
     - 0
     - 1,631 cells, 59.00 um square
   * - R18
     - dmp_top
     - synthesis of the frozen RTL; equiv, rtl and gatesim on its netlists; own lockstep check
     - not timed
     - not timed
     - not run
     - not routed
     - not run
     - 38,258 with partitions
   * - R19
     - dmp_top
     - frozen RTL against the routed partition's views: placement, clock tree, shift balance and a
       global route with repair (trial settings); not detail-routed
     - core_clk -2,876.9, hclk +251.6, lane clocks -363.1 to +131.0 (global route, propagated
       clocks)
     - -7,119.7 (all clocks)
     - +3.4 at FF
     - 979 (first route)
     - not routed
     - 38,258 with partitions
   * - R20
     - dmp_top
     - R19 detail-routed with one router pass, GDS, views and every sign-off check (trial)
     - core_clk -3,229.3 (sign-off), -2,103.1 at TT, -1,492.4 at FF; scan_out of lanes 0 to 3
       -409.4
     - -7,470 (core_clk, sign-off)
     - -20.8 at FF func (5 endpoints), -8.8 at FF shift (126)
     - routed
     - 91,019 rule violations in sign-off, 17,983 shorts; LVS 6,043 shorts; deck 4,918 markers beyond a stock block's in 370 of 1,849 windows
     - 26,361 placed cells and 29,014 macros
   * - R21
     - core units, dmp_top
     - each core unit and the rate adapter's sub-blocks synthesized alone and timed; the top's
       synthesis netlist of R19 timed the same way (ideal clocks, no wires)
     - units -637.4 (write pool) to +1,407.5, six below +250; top core_clk -781.8, hclk +664.1,
       lane clocks -89.3
     - top -1,084.0 (all clocks); rate adapter -724.7, deskew control -39.9
     - not run
     - not routed
     - not run
     - 38,258 with partitions (top, R19)
   * - R22
     - dmp_top units
     - synthesis of six units alone
     - TS demux +309.2, slot lists +333.7, deskew control +307.3, block extractor +257.8, place
       window +329.8; rate adapter -613.8 (write pool); top core_clk -600.9 before placement
     - rate adapter only; top -596.1 (all clocks)
     - not run
     - not routed
     - not run
     - 39,624 with partitions (top)
   * - R23
     - dmp_top
     - R22's netlist in the derived outline (Q = 196.56 um): floorplan, placement, clock tree,
       global route (trial)
     - core_clk -2,283.6 at global route (write pool); lane_rxclk +83.9; hclk +194.7
     - not read
     - +24.1 at SS after 691 hold buffers
     - 6,570
     - not run
     - 54,075 placed with partitions and banks (36% of the core)
   * - R24
     - dmp_top units
     - synthesis of the rate adapter, place window and slot lists alone; rate adapter path groups
       outside the write pool's matching
     - rate adapter -656.9 (write pool); fill loop +50.1, place window inputs +76.1, decisions
       -45.3, slot lookup into the pool -597.3 to -491.5; place window +363.4, slot lists +333.7
     - rate adapter only, -555.5
     - not run
     - not routed
     - not run
     - rate adapter 11,121 alone (10,910 at commit 436d5d5)
   * - R25
     - dmp_top
     - R23 with each arm's partitions in its outer corner: clock tree and global route (trial)
     - core_clk -2,345.1 at global route (write pool); lane_rxclk +48.5; hclk +254.0
     - not read
     - +24.5 at SS, +6.0 at FF after 591 hold buffers
     - 11
     - not run
     - 54,075 placed with partitions and banks (36% of the core)
   * - R26
     - dmp_top
     - present RTL in the derived outline (Q = 197.64 um): global route, detailed route bounded to two passes, final report, project clock report and flat timing, sign-off of layout and LVS
     - core_clk -2,353.7 at global route (write pool); -2,615.6 routed (flat, SS); lane_rxclk +66.3, hclk +189.0 at global route
     - -5,367 routed (flat, SS)
     - +24.7 at SS, +6.0 at FF at global route; +21.7 routed at SS (flat), -25.4 over both corners (flow)
     - 0
     - 31,296 router markers; LVS 1,512 shorts
     - 54,536 placed with partitions and banks (36% of the core)
   * - R27
     - dmp_lane copy
     - ECO stage with a raised hold margin: repair and legalization, detailed route not finished
     - core_clk +48.4, lane_rxclk +2.7 before the ECO (extracted)
     - 0
     - +4.6 before, 163 hold buffers at a 12 ps margin
     - routed
     - 365 after the ECO route's second pass
     - +0.9% for the hold buffers

   * - R28
     - dmp_top
     - R26's RTL with the core spread and padded: global route (second attempt), detailed route bounded to its first pass
     - core_clk -2,682.1 at global route (write pool); configuration crossing -324.6; lane_rxclk +12.7, hclk +122.9
     - -5,810.5 at global route (SS)
     - -5.1 at global route
     - 0
     - 114,413 router markers after the first pass
     - 212,322 cells at synthesis, as R26

   * - R29
     - dmp_top units
     - synthesis of the rate adapter alone with the held-lead rule; path groups of the rule
     - rate adapter -645.8 (write pool); held values +153.8, row leads +192.5, centring +372.5;
       fill loop +22.1 with its logic unchanged; decisions -6.5
     - rate adapter only, -533.8
     - not run
     - not routed
     - not run
     - rate adapter 12,102 alone (11,121 at commit bc272d8)

   * - R30
     - dmp_top units
     - synthesis of the rate adapter alone with the backlog delete gated by fill; path groups
     - rate adapter -580.4 (write pool); decisions -21.3, place window +53.1, held values +131.1,
       fill loop +45.7
     - rate adapter only, -475.3
     - not run
     - not routed
     - not run
     - rate adapter 12,203 alone

   * - R31
     - dmp_top
     - RTL of commit 9bc1d66 (held-lead rule) at R26's density with the 100 um clock pitch and the shift slew repair: global route
     - core_clk -2,473.2 at global route (write pool); configuration crossing +112.1; lane_rxclk +89.7, hclk +258.5
     - not read
     - +6.0 at global route
     - 0
     - not routed
     - 218,935 cells, 40,994 at synthesis (Q = 201.96 um)

   * - R32
     - dmp_top
     - RTL of commit a3e004e (defect mends, fill rule of R30) with R31's flow: clock tree
     - core_clk -2,176.0 at the clock tree (write pool); configuration crossing -33.1; lane_rxclk +80.2, hclk +268.0
     - not read
     - +2.9 at the clock tree
     - not routed
     - not routed
     - 219,617 cells, 41,087 at synthesis (Q = 201.96 um)
   * - R34
     - dmp_top units
     - synthesis of the rate adapter alone with the insert stop; path groups; long ppm runs
     - rate adapter -633.6 (write pool); decisions -17.8, insert flags +193.1, fill loop +43.0
     - rate adapter only, -548.5
     - not run
     - not routed
     - not run
     - rate adapter 107,268 cells alone
   * - R35
     - dmp_top units
     - count rule on the greatest fill of a period; steady stage of ppm_plus; long ppm runs
     - rate adapter -574.3 (write pool); decisions -71.6, greatest fill +214.6, fill loop +47.9
     - not run
     - not run
     - not routed
     - not run
     - rate adapter 109,082 cells alone
   * - R36
     - dmp_top
     - RTL of commit b0ea3f1 with the slew margins and the second shift hold repair: one router pass, final report
     - core_clk -2,611.9 after one router pass (write pool); lane_rxclk +39.3, hclk +248.0; 81 slew violations
     - not read
     - func -5.7 at FF (18 endpoints); shift +1.8 at SS, -5.7 at FF
     - 0
     - 119,871 router markers after one pass
     - 219,585 cells, 41,102 at synthesis (Q = 201.96 um)
   * - R37
     - dmp_top
     - RTL of commit fad83e9 with R36's flow: one router pass; sign-off's timing and electrical checks without the ECO stage
     - sign-off: func -2,660.1 at SS (write pool); at global route core_clk -2,373.5, configuration crossing +77.8, lane_rxclk +41.3, hclk +233.6
     - -5,492 at SS (sign-off)
     - sign-off: -0.2 at FF (1 endpoint a mode), met at SS and TT
     - 0
     - 123,257 router markers after one pass
     - 218,292 cells, 40,939 at synthesis (Q = 201.96 um)
   * - R38
     - dmp_top units
     - count rule on the middle fill of a calendar period; threes_fixed stage; long ppm runs
     - rate adapter -572.0 (write pool); decisions -5.0, fill loop +5.4, middle fill +43.5
     - not run
     - not run
     - not routed
     - not run
     - not read
   * - R39
     - dmp_top
     - RTL of commit 4463695 (present): synthesis to global route; second shift session stopped (STA-2204)
     - not read
     - not read
     - +4.8 after the first shift session
     - 0
     - not routed
     - 221,710 cells, 41,281 at synthesis (Q = 201.96 um)
   * - R40
     - dmp_top
     - R39's clock tree database with less global route capacity on M2 and M3: global route, shift session, one router pass, final report, GDS, sign-off
     - sign-off: func -2,753.1 at SS (write pool), shift setup met
     - -5,554 at SS (sign-off)
     - sign-off: func -28.4 at FF (scan_in[8], 7 endpoints), shift -6.3 at SS and -6.0 at FF
     - 0
     - 96,564 router markers after one pass
     - 221,710 cells at synthesis (R39)
   * - R41
     - dmp_top (rate adapter)
     - bench at seeds 1 to 30 and 2 ms ppm runs, unit timing of the rate adapter
     - unit alone: -647.6 (write pool), fill loop -4.1
     - not run
     - not run
     - not routed
     - not run
     - not synthesized at the top
   * - R42
     - dmp_lane
     - rebuilt from an empty build folder, routed, GDS, views, sign-off (PASS)
     - +2.7 func, +686.5 shift (sign-off, SS)
     - 0
     - +4.6 at FF (sign-off)
     - 0
     - 0
     - 9,149 cells
   * - R43
     - dmp_top
     - RTL of commit bb4a9eb from synthesis: placement, clock tree, shift session, global route; its repair unfinished
     - not timed
     - not timed
     - shift +5.7 after the shift session (flow)
     - 0
     - not run
     - 224,976 cells, 41,783.6 at synthesis (Q = 205.20 um)

The records are:

- R1 dmp_lane through placement, clock tree and views
- R2 dmp_top synthesis and floorplan
- R3 dmp_top synthesis with the write pool
- R4 dmp_lane routed to GDS, hand-off views and sign-off
- R5 dmp_top clock trunk and trial placement
- R6 dmp_lane rebuilt with the scan and lane-input fixes, signed off
- R7 dmp_top placement in a wider trial
- R8 dmp_top write-pool timing without wires
- R9 dmp_top clock tree and global route (trial)
- R10 dmp_top placement, clock tree and global route with the bank pin strips (trial)
- R11 dmp_lane rebuilt and signed off again
- R12 dmp_top detailed route, GDS and sign-off of the trial
- R13 dmp_top with the banks at the east end and a scan clock trunk (trial)
- R15 dmp_top with the scan clock legs balanced, through global route (trial)
- R16 dmp_lane rebuilt at commit 59bb0a9 and signed off
- R17 dmp_lane rebuilt from a clean folder, SIGNOFF PASS
- R18 dmp_top synthesis at the frozen RTL: equivalence, RTL and gate checks
- R19 dmp_top against the routed partition's views, to global route (trial)
- R20 dmp_top detailed route, GDS and sign-off against R17's views (trial)
- R21 top core units timed alone, and the top before placement
- R22 top core units rebuilt and timed alone
- R23 dmp_top in the derived outline, to global route (trial)
- R24 rate adapter paths outside the write pool
- R25 dmp_top with the partitions in the arms' outer corners, to global route (trial)
- R26 dmp_top in the derived outline, detail-routed with two router passes
- R27 ECO stage tried on a copy of the routed partition
- R28 dmp_top spread and padded, with a shorter clock trunk
- R29 held-lead rule in the rate adapter, timed
- R30 fill rule at +/-20 ppm: backlog delete gated by fill, longer observation (partial)
- R31 dmp_top with the held-lead rule at R26's density, global route
- R32 dmp_top of the mended RTL, to the clock tree
- R34 fill rule at +/-20 ppm: inserts stopped while the deskew holds rows (partial)
- R35 count rule in steady state: greatest fill of a period (partial)
- R36 dmp_top with slew margins and shift hold repaired at global route, one router pass
- R37 dmp_top of the RTL of commit fad83e9, routed once
- R38 count rule on the middle fill of a calendar period
- R39 dmp_top of the RTL of commit 4463695, toward global route
- R40 dmp_top of commit 4463695 with the global route's layer capacity
- R41 rate adapter: spaced backlog deletes, insert stop and start
- R42 dmp_lane rebuilt from an empty build folder, SIGNOFF PASS
- R43 dmp_top of commit bb4a9eb, to the global route
