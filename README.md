# Rainier-DMP

Rainier-DMP is a 400G OTN-to-FlexE client demapper. It takes an OTUC4 from eight SerDes lanes
(822.3 MHz recovered clocks, 64 bits a clock), aligns, deskews and demultiplexes its 80 tributary
slots, removes GMP stuff, finds the 66b blocks of up to eight ODUflex clients and hands them to the
FlexE shim as five blocks per 1.25 GHz core cycle, in an 80-slot A/B calendar. It is built in the
ASAP7 PDK with OpenROAD-flow-scripts as two levels: the lane partition `dmp_lane`, placed eight
times, and the top `dmp_top` with the core pipeline, the block buffer and the AHB-Lite registers.

![dmp_lane routed](doc/images/dmp_lane_routed.png)

*The lane partition routed (run R6, before fill): standard cells in blue, the 128 x 64 deskew RAM in
orange on the east edge with its pins facing the logic, lane pins on the lower west edge, where the
dense strip holds the delay cells of the lane inputs.*

**The design is not signed off.** The lane partition is signed off: rebuilt at its frozen RTL
(commit c7a9ad8) from an empty build folder, it gives SIGNOFF PASS and passes every one of the
project's own checks (run R17, and again with the same figures beside runs R28, R31 and R32 and in
run R42). The top is not. Its present RTL (commit bb4a9eb) has not been laid out to the end: run
R43 took it through placement, the clock tree and the shift session to a global route with no
overflow (3,323,264 um), whose repair was still running when these figures were written, so the
last top layout that finished is run R40, of the RTL of commit 4463695, and the top's layout and
sign-off figures below are R40's. Its core_clk misses by about 2.75 ns in the write pool, whose scheduler needs a decision
beyond the present plan (specification 11.4 and 11.5, design review T3), and its route to zero
markers has never been reached (run R40, on the RTL of commit 4463695, left 96,564 markers after one router
pass; R32 33,034 after two, R26 31,296; a route to zero needs several hours more on this machine).

The top's RTL now carries mends of eight defects, each with a bench check that fails on the RTL
before it: the deskew aligns while CTRL.enable is 0, a client left with no TS loses its block lock
and bit position (in the deskew pacing too), one to three bad FAS on a locked lane keep the
alignment, a realignment by `flexe_cal_start` flushes its first group 0, CTRL requests that meet
follow interface specification 8, an apply requested during a core reset no longer holds the
writes behind it for the whole reset, the core keeps its active calendar through a core reset, and
clearing a LANE_ENABLE bit sets no IRQ_STATUS bit 0, however soon it is set again. IRQ_STATUS
bit 2 is set only for a client that was running when its block lock fell, so an apply that
removes a client and an hresetn set none. A configuration transfer that a core reset catches is
withdrawn, so an apply written during the reset is checked and its writes complete within the
usual 13 wait states. At commit bb4a9eb the rate adapter deletes at most one idle of a client in
two calendar periods, so that the backlog flag no longer takes a three-slot client at its insert
threshold down to a late block, a client of 16 or more slots no longer inserts while the deskew
holds rows back, and a client starts in its first slot in read order rather than the first slot of
its list, so that a client with slots 76, 77 and 0 no longer starts a visit too far ahead (run
R41). The fixed stages full_client1 and full_client2 of ppm_plus and threes_30_fixed of ppm_minus
lose blocks on the RTL before and pass after it at the default seed. The block losses at +/-20 ppm
are still mended only in part, in six attempts: the
held-lead rule for clients of one or two slots (run R29), the backlog delete gated by fill (run
R30), inserts of the larger clients stopped while the deskew holds rows back (run R34), a count
rule on a fill taken over each calendar period (run R35), which ends a steady-state loss of an
8-slot client, and that count rule on the middle of the period's greatest and least fill (run
R38), which ends the loss of a three-slot client at full load and +20 ppm on the calendar of
ppm_plus's threes_fixed stage at every seed from 1 to 30 and lowers the 2 ms full-load losses, and
the spaced deletes, size-aware insert stop and read-order start of run R41. The ppm runs pass at
the default seed but not at every seed, and the 2 ms runs of `make bench-ppm-long` still lose
blocks with clients of one or two slots, at medium load once and at full load, so that target
stays open with its best figures. The fixed bring-ups of clients of one or two slots in
`make bench-small-fixed` lose blocks, and fives_fixed, a bring-up of clients of 5, 5 and 6 slots
whose reads bunch, lost no block at any of 90 seed offsets on either RTL. The lane clocks'
insertion is again measured from the top's ports, as specification 6.8 budgets it, and misses its
350 ps limit.

Run R40 laid out the RTL of commit 4463695 from run R39's clock tree database, with a global
route that gives M2 and M3 less capacity than the platform does (0.40 and 0.35 in place of 0.25,
`flow/dmp_top/layer_adjustments.tcl`), because they also carry the cells' pin access: no
global-route overflow, 3,325,836 um of global-route wire, one router pass at 12 threads that leaves
96,564 markers (R37, on the platform's setting, 123,257; on M2 52,062 against 68,295 and on M3
23,348 against 34,448), fill, the final step and GDS. The ECO stage was not run. Sign-off ran on it
group by group. The top fails setup in the write pool (-2,753.1 ps at SS, 10,613 endpoints), func
hold by 9.6 to 28.4 ps on `scan_in[8]` into lane 4 (1 to 7 endpoints a corner), shift hold by
6.3 ps at SS and 6.0 ps at FF (2 and 7 endpoints) and met at TT, and slew on 141 pins at SS (worst
384.8 ps against 320 ps; 14 at TT, 5 at FF), with no capacitance violation. Its layout, size,
structure, placement, macro, grid, crossing, equivalence, RTL, corner, parasitic, clock, SDC,
constraint, exception, gate-level simulation, power (310.8 mW at TT) and IR (1.97% at most)
checks pass, and LVS finds
4,845 shorts from the router's markers, its other six items passing.
The RTL check, a `tool:` row until now because its random runs moved nothing behind the
registers that synthesis replaces, passes on this netlist (6 of 6 items). The lane clocks measured
from the ports over both levels meet their limits on lanes 4 and 5 only, and flat timing of both
levels misses shift hold at FF by up to 111.8 ps on 25 paths between the partitions and the core,
where sign-off reads -6.0 ps through the partition's views (not traced). Sign-off's routing check
finds 74,584 rule violations, 13,194 of them shorts and cut shorts, and no open net (2 h 28 min).

Before run R40, runs R32 (RTL of commit a3e004e, two router passes, 33,034 markers, every sign-off
group run, the deck stopped at 157 of 337 windows and LVS finding 1,569 shorts) and R37 (RTL of
commit fad83e9, one router pass, 123,257 markers, timing and electrical checks only) laid out
earlier forms of the RTL. On R37 the ECO stage as written, which repairs at the flow's 20% margins,
inserted 1,946 buffers for 260 slew violations at the limits, and its incremental global route of
the 4,145 nets that it touched ran for about 90 minutes and was stopped before its detailed route;
it needs a narrower repair before it can serve the top.

![dmp_top placed, run R32](doc/images/dmp_top_placed_r32.png)

*The top of run R32 placed: standard cells in blue in the corner quadrant and the arms' inner
margins, the eight partitions and five banks in orange.*

![dmp_top routed, run R40](doc/images/dmp_top_routed_r40.png)

*The top of run R40 after one router pass: standard cells and fill in blue, the eight partitions
and five banks in orange, and the router's 50,532 drawn markers in red, spread over the corner
quadrant and band and densest in the band beside the west arm's partitions.*

Figures below come from run R17 (the partition rebuilt and signed off from a clean folder, sources
of commit 1f6f9f7), run R20 (the top routed and signed off at the frozen RTL of commit c7a9ad8,
flow of commit e2a21b7 with the one router pass that commit c545412 sets, sign-off from commit
c9b4401 with the pending list of this commit), runs R21, R22, R24 and R29 (core units synthesized and
timed alone, at commits fee525e, 78e249f, 88e22d0 and 059ab9f), runs R23 and R25 (the top of R22's netlist in
the derived outline to global route, flow of commits 436d5d5 and 2551dd4), run R26 (the top of the
RTL of commit bc272d8, flow of commit d5e9e9b and final report of commit d3d650f, routed with two
router passes, with the project's clock report and sign-off's layout checks from commit d3d650f),
run R28 (the same RTL spread and padded, flow of commits 5b64f09 and 52c30e0, the partition rebuilt
and signed off beside it), run R30 (the fill rule's mend at commit 044da57, bench and seeds), run
R31 (the top of commit 9bc1d66 to global route, flow of commit 8eb30a3, the partition rebuilt and
signed off beside it at commit d5467c7), run R32 (the top of the RTL of commit a3e004e, same
flow, routed with two router passes and signed off with the sign-off settings of commit e77ddf0,
the partition signed off beside it), run R34 (the insert stop, commit 586209e, its long runs and
unit timing), run R35 (the count rule on the greatest fill, commit 0dccc18, its long runs and unit
timing), runs R36 and R37 (the top with the flow of commit c9b1260, on the RTL of commits b0ea3f1
and fad83e9, R37 routed once and signed off in part with signoff 1.6d), run R38 (the count rule on
the middle fill, commit 4463695, its long runs and unit timing), run R39 (the top of commit 4463695
to global route), run R40 (the top of commit 4463695 from R39's clock tree database, flow of commit
8cf9944, routed once, signed off group by group with the sign-off settings of commit 3d9d42c, and
the project's timing checks on it), the bench and seed runs of commit
4463695, run R41 (the rate adapter of commit bb4a9eb, its bench seeds and 2 ms runs), run R42 (the partition rebuilt and signed off from an empty build folder), run R43 (the top of commit bb4a9eb from synthesis to the global route, not finished), runs R5 and R19 where a row names them, and the CI rehearsal named
under "Using the repository".

## Targets and results

The requirements' targets are listed below against what has been measured.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, dmp_lane, SS with OCV | 0 ps | +2.7 ps func, +686.5 ps shift (sign-off) | run R17 |
| Hold, dmp_lane, SS and FF | 0 ps | func and shift +26.8 ps (SS), +4.6 ps (FF) | run R17 |
| Setup and hold, dmp_top | 0 ps | not met. Sign-off of run R40 (RTL of commit 4463695, one router pass, no ECO stage): func setup -2,753.1 ps at SS (10,613 endpoints), -1,821.1 ps at TT (5,386), -1,307.7 ps at FF (3,512) in the write pool; func hold -9.6 ps at SS, -22.1 ps at TT (1 endpoint each) and -28.4 ps at FF (7) on `scan_in[8]` into lane 4; shift hold -6.3 ps at SS (2 endpoints, `ahb_hsize[0]` into the registers) and -6.0 ps at FF (7, lane 5's `dsk_ready` into the deskew control), met at TT; shift setup met. Run R37 (RTL of commit fad83e9, one router pass): func setup -2,660.1 ps at SS, hold -0.2 ps at FF on one endpoint a mode. Run R32 (RTL of commit a3e004e, two router passes): func setup -2,487.4 ps at SS, shift hold -50.9 ps at SS (257 endpoints) | runs R40, R37, R32 |
| SLVT share | 35% | 22.0% (dmp_lane); 11.1% of the top's own cells and 13.8% over both levels on the routed top (R40) | runs R17, R40, own script |
| core_clk insertion, skew | 600 ps, 100 ps | not met: over both levels 472.7 to 641.4 ps, 168.7 ps of skew (R40, one router pass, SS), earliest in lane 5's elastic buffer and latest in the TS demux; 458.7 to 626.2 ps, 167.6 ps (R32); 108 to 159 ps, 51 ps inside dmp_lane (R17) | runs R40, R32, R17, own script |
| lane_rxclk insertion, skew | 350 ps, 80 ps | not met on six lanes: measured from the top's ports over both levels on the routed top (R40, SS), lanes 4 and 5 reach 344.2 and 324.8 ps with 76.5 and 74.6 ps of skew and pass, lanes 0 to 3, 6 and 7 reach 357.7 to 462.1 ps with 78.3 to 89.2 ps; the top carries the clocks from the ports to the partition pins in 50.4 to 191.5 ps, and the partition's own tree adds about 200 to 270 ps, over the 200 ps that specification 6.8 leaves it (R32: 324.9 to 416.2 ps) | runs R40, R32, own script |
| Gray bus skew, launch to first synchronizer | 200 ps, 800 ps | 13.1 ps and 16.6 ps, 122.0 ps, alone and in all eight partitions of the routed top; the lane-enable bus into the core 115.0 ps and 510.5 ps | runs R17, R40, own script |
| Elastic-buffer read path into core flops | 800 ps | 335.7 ps, alone and in the routed top | runs R17, R40, own script |
| Static IR drop | 3% (1% partition, 2% top) | 0.43% in dmp_lane (R17); 1.92% on VDD and 1.97% on VSS (13.8 mV, at lane 1) at the routed top of R40, fed at its M7 supply pins, with 310.8 mW on the workload at TT (estimates: the register files count only what their Liberty states); 1.89% on each net at the routed trial of R20 | runs R17, R40, R20 |
| No block lost at +/-20 ppm with 100 ns skew | 0 lost | not met after six attempts (runs R29, R30, R34, R35, R38, R41): the 2 ms runs (`make bench-ppm-long`, seed 1, commit bb4a9eb) lose 2,855 and 2,611 blocks with clients of one or two slots at +20 and -20 ppm, 12 blocks in one loss of a three-slot client among clients of 3 to 23 slots at +20 ppm, none at -20 ppm, and 42,122 and 8,583 at full load (13,777 and 10,052 on commit 4463695); ppm_plus and ppm_minus, with the fixed full-load stages full_client1 and full_client2 and the fixed stages threes_30_fixed and fives_fixed, pass at the default seed and at seeds 1 to 30 pass 22 and 26 times (`make bench-seeds-top`), where the fixed stages fail on commit 4463695 at the default seed; the three fixed bring-ups of `make bench-small-fixed` lose blocks | `make bench-ppm-long`, `make bench-small-fixed`, bench seeds, runs R30, R34, R35, R38, R41 |
| Blocks per core cycle | 4.99 | 4.9999, no block lost (default seed, commit 4463695) | bench workload |
| Deskew read to bank write | 12 cycles | 12 or less for every block in every run at the default seed (pool wait of at most five cycles, asserted) | bench, RTL assertion |
| DRC, LVS | no error beyond a stock block's | dmp_lane: 0 markers beyond a stock block's, LVS passes (R17); top in the derived outline: one router pass leaves 96,564 markers with the layer capacities of run R40 (123,257 in R37 on the platform's), in which sign-off's routing check finds 74,584 rule violations (13,194 shorts and cut shorts) and no open net, two leave 33,034 (R32) and 31,296 (R26); LVS finds 4,845 shorts on R40 and 1,569 on R32, its other six items passing; the deck was stopped on R32's GDS and not run on R40's; grown outline: one router pass left 108,466 markers, sign-off's routing check finds 91,019 rule violations (17,983 shorts and cut shorts), LVS 6,043 joined nets, the deck 4,918 markers beyond a stock block's on 370 of 1,849 windows | runs R17, R40, R37, R32, R26, R20 |
| Coverage, lines and branches | 90% | dmp_lane 99.3% and 99.0% (commit 58c3a6a); dmp_top 99.6% and 99.2% (commit 0bc530a, CI rehearsal; 2,749 of 2,761 lines and 838 of 845 branches at commit 4463695) | sign-off |
| Mutants caught | 85% and 70% | dmp_lane 30 of 30, 20 of 20; dmp_top 30 of 30 (100%, 96.7% by its own bench alone, two more proved equivalent by sign-off) and 18 of 20 control mutants (90.0%) at commit 0bc530a (CI rehearsal, with the bench's fixed stages; the same survivors, 96 and 106); mutant 26 (an inserted idle's client tag) is caught by idle_insert on this RTL, by the timing of its inserts and not by a check written for it; the control survivors 96 (place window) and 106 (lock age) are shown by proof to change no output | sign-off |
| Cells, dmp_lane | 40,000 (60,000 at synthesis) | 9,149 | run R17 |
| Cells, dmp_top | 214,000 (321,000 at synthesis) | 224,976 at synthesis for the present RTL (R43, commit bb4a9eb); 221,697 at synthesis and 240,938 placed for the RTL of commit 4463695 (R39, R40), 200,820 as sign-off's size check counts them (buffers and ties aside), which passes; 219,617 at synthesis for the RTL of commit a3e004e (R32) | runs R40, R32 |
| Outline | Q derived from the partitions and the top's cells at 60% | Q = 201.96 um, S = 403.92 um from the top's 24,640 um2 of own logic (R32, built and routed); 34.6% of the core placed, no global-route overflow | runs R31, R32 |
| Core units alone, SS without wires | +250 ps each | lane reorder +378.2, TS demux +287.1, GMP +416.7, block extractor +274.8, rate adapter -647.6 (write pool; outside it placement decisions -46.6, fill loop -4.1, middle fill +242.7, held-lead flags +261.8, run R41, commit bb4a9eb; -572.0 in run R38; pool insertion -364.9), slot lists +328.4, place window +378.8, deskew control +294.7 (with the insert stop), block buffer +344.0, output calendar +456.1, config sync +420.1 (hclk +594.7), registers +1,405.4 (hclk) | runs R21, R22, R24, R29, R30, R34, unit timing of the present units |

## What is closed and what is open

Closed at this commit: the specification and the review table (`doc/`), with review rows C8 (the
AHB ready is high during reset and has no path from `hresetn`) and C10 (map words read in the data
phase), the reference model and the cycle model with their tests (`model/`), the full RTL of both
levels, both benches with coverage and mutants in CI, the partition's flow to GDS with hand-off
views and its sign-off, the top's flow to GDS with its own final step and its hand-off views and
LEF (the L as OVERLAP shape), a hand-off set per level with stand-alone SDCs for each mode and
corner, clock pins marked in its LEF and Gray-bus reports at three corners, checked from its
own files by `make handoff-check`, constraints for both levels and
modes, the top's crossings listed by scheme, and the project's own scripts for clock insertion and
skew, Gray-bus skew, the elastic-buffer read path, the SLVT share, flat timing, scan shift
simulation, the four-state reset check, and a lockstep run of the synthesized top beside the RTL
on the workload (`make retimed-check-top`), which compares RTL and netlist behind the registers
that synthesis replaces, as sign-off's RTL check now does on the routed netlist of run R40.

Open, each listed in `signoff/pending` where the sign-off command checks it:

- The top's core_clk timing. Timed alone without wires, the write pool misses by 637 ps (run
  R21); its five banks choose in turn within one cycle. Outside the pool the rate adapter's slot
  lookup into the pool misses by 491 to 597 ps and its placement decisions by 45 ps; the pool's
  own insertion misses by 225 to 481 ps with no lookup in front of it, so the lookup waits on the
  scheduler's design (run R24). The fill loop passes at +50.1 ps alone (was -213 ps). Routed and
extracted, the trial of run R20 misses by 3,229 ps at SS. One round of the
  read-row form, sketched and timed alone, misses by 493 to 1,389 ps. The cycle model finds no
  write scheduler with a short round that keeps the 12-cycle bound at full load, and the banks in
  turn do not keep it over 30 seeds either (specification 11.4 and 11.5, design review T3 and T4).
  The choice needs a decision beyond the present plan: a sixth bank, a longer bound, or a round
  split over two cycles shown first in the cycle model.
- The top's route in the derived outline. Its own logic (24,640 um2 at synthesis in run R32)
  needs Q = 201.96 um by the rule of specification 6.6, against the partitions' 139.32 um. Built
  in it, the top fills 35 to 37% of the core and routes globally with no overflow (runs R26, R31,
  R32, R40). The router's markers are mostly M2 end-of-line keep-outs and M3 spacing, spread over
  the corner quadrant and band and densest beside the west arm's partitions, where the global route
  found tracks enough. Run R28 spread the core over all free rows with a free site beside every
  cell, and its first pass left as many markers (114,413), over 18% more wire, so cell density is
  not the whole cause. Less global-route capacity on M2 and M3 (run R40) took the first pass from
  123,257 markers (R37) to 96,564, with 4.5% more global-route wire, a global route step of 75
  minutes in place of 34, and 2,185 repair buffers in place of 837. Two passes left 33,034 markers
  in R32 on the platform's setting; the route to zero markers (several hours more, with 48 GB and
  swap) and the ECO stage on the top have not been run. Sign-off finds the markers as 4,845 shorts
  in LVS on R40 and 1,569 on R32, VDD to VSS among them, whose other six items pass.
- The ECO stage as written repairs at the flow's 20% margins (1,946 buffers for 260 violations at
  the limits on R37) and routes every touched net again, which took about 90 minutes of
  incremental global route on R37 before its detailed route. It needs a narrower repair before it
  can serve the top, and on a top with this many markers each detailed route of it is a pass over
  the whole top (about 40 minutes and 48 GB). The hold and slew misses of R40 above are what it is
  for.
- The top's routed trial (run R20). The router ran one pass and left 108,466 markers, and
  sign-off's routing check finds 91,019 rule violations, 17,983 of them shorts and cut shorts,
  mostly on M2 and M3 in the top's logic, and no open net. LVS finds them as 6,043 joined nets,
  VDD to VSS among them. The deck DRC, run on 370 of the die's 1,849 windows, finds 4,918 markers
  beyond a stock block's, most on M4 and its vias. Sign-off fails setup (above), the `scan_out` ports of
  lanes 0 to 3 (-409 ps against the former func budget, which has been removed: specification
  6.10), func
  hold on `scan_in[8]` (-20.8 ps at FF, 5 endpoints), shift hold on the configuration copies from
  the AHB registers into the core (-11.2 ps at SS, -8.8 ps at FF on 126 endpoints, +5.9 ps after
  R19's global route), 6,358 slew violations at SS (320 to 449 ps, on data gates behind detoured
  wires, not analysed one by one), one capacitance violation, and one flop clock pin with a
  78.7 ps slew at TT. Placement, macros, grid, crossings, structure, corners, parasitics, SDC,
  constraints, exceptions, equivalence, gate-level simulation on the routed netlist, levels and
  goals pass. Power (303.7 mW, estimate) and static IR drop (1.89% on each net) pass.
  Most of what fails follows from the write pool's size and depth, which grow the outline and
  crowd the router. More router passes (98 minutes each in R12) and an ECO round for the hold and
  slew misses were not run, because the router alone needs 48 GB of the machine's memory.
- The RTL check compares RTL and netlist behind the registers that synthesis replaces (20 of them
  listed under `[[retimed]]` for the RTL of commit 4463695). It passes on the routed netlist of run R40 (6 of 6
  items, 1,149 s, 22,027 registers' next states proved equal to the RTL). On the synthesized netlist
  of run R18 and the routed netlists of runs R20 and R32 it stopped with nothing behind those
  registers changed in its random cycles; why it passes now was not traced. The project's lockstep
  check (`make retimed-check-top`) passes on R18's netlist (68,876 cycles, 37 inserted idles
  written, 622 stuffed rows) and on R32's synthesized netlist beside the RTL of its commit a3e004e.
- Every top bench run passes at its default seed, but not at every seed from 1 to 30
  (`scripts/bench_seeds.py`, as `make bench-seeds-top` runs it, on commit bb4a9eb with the bench's
  fixed stages, 360 runs). Listed misses:

  | Run | Passing seeds | Failing seeds |
  |---|---|---|
  | ppm_plus | 22 of 30 | 2, 4, 5, 7, 18, 23, 27, 28 |
  | ppm_minus | 26 of 30 | 3, 9, 21, 28 |

  The other ten runs pass at every seed. The ppm losses are those of the fill rule (runs R30, R34,
  R35, R38 and R41): clients of one or two slots whose lead span and 16-cycle step do not fit the
  held-lead window, clients under the count rule that lose a block soon after their start, and at
  full load rows held for idles that take lead from every client while the sum of the fills cannot
  grow. The bench's check that a restarted client starts at least 64 blocks after row 1 may count
  too few blocks when an idle straddles row 1. It failed a few seed searches of the fixed stages,
  and the check was not changed.
- Flat timing of the partition passes in both modes at both corners (`make flat-timing-lane`).
  OpenSTA drops the only rising clock arc of the ASAP7 clock gate when its test enable is held at
  1, so the loader times the elastic buffer's entry gates with that pin at 0 in shift, as in func.
  Flat timing of the whole hierarchy runs on R20 (`make flat-timing-top`): the top's SPEF joins
  the partitions' at their pins, and each partition's crossing exceptions are applied per instance
  (`constraints/dmp_top_flat.sdc`). It fails as sign-off does: func setup -3,229.3 ps at SS, hold
  -6.1 ps at FF (4 paths), shift hold -11.2 ps at SS (5 paths) and -72.3 ps at FF (177 paths),
  where flat timing sees more than the partition's views show. The clock report over both levels
  gives core_clk 531 to 707 ps with 176 ps of skew in the grown outline, and lane_rxclk, then measured
  from each partition's pin and not from the ports, 200 to 273 ps with at most 68 ps of skew. The Gray pointer and elastic-buffer
  read path report passes at the top, the SLVT share over both levels is 13.4%, and the top's scan
  shift simulation passes through its 18 chains (17,528 cycles). The four-state check runs on the
  top only through a Yosys netlist, because Icarus does not elaborate several core units.
- The partition's RTL is frozen at commit c7a9ad8. The freeze of the top's core is reopened for
  the rebuild of specification 3.7, with the reasons above.
- At commit c85f45d mutant 28 of the top's check survived (29 of 30 mutants; the present RTL
  draws other mutants and leaves no survivor in that set): it broke client 3's compare of a
  row's least lead with its held least lead, and no bench run gives client 3 one or two slots.
  worst_calendar with six small clients passes with and without it, and a run that restarts eight
  small clients by calendar turns fails on the unchanged RTL, so neither was kept. That run shows a
  weakness of the held-lead rule: a small client observed while the deskew backlog drains after an
  apply centres its start on a climbing lead and loses a block once the drain ends (specification
  12.3).
- Surviving mutants. The clock_stop runs (an elastic-buffer overflow with core_clk stopped, and
  lane resets with the lane clocks stopped) catch lane mutant 3 and the former top mutant 18. The
  rebuilt core draws new mutants, and the idle_insert run catches two of them. The elastic
  buffer's read pointer mutant changes lane 0 only when its buffer is full at an even read count,
  and the placement change had moved clock_stop's overflow to an odd one. clock_stop now also holds
  every buffer full at the next read count, and the second top bench catches it. The top's mutant
  check catches 30 of 30 mutants and 18 of 20 control mutants (commit 4463695). Mutant 26 inverts
  bit 1 of an inserted idle's client tag in the rate adapter. The tag only decides which client's
  flush drops the idle during its one to five cycles in the write pool. It survived on the RTL of
  commit 1c3ecc0, where no run flushed the tagged client or its partner in that window, and
  idle_insert catches it on the present RTL, whose count rule inserts at other times. No check was
  written for that window, so the catch rests on the run's timing; a check needs a flush timed
  against a waiting inserted idle, such as an apply that changes another client's TS set. The two
  control survivors change no
  output, which the project proves by temporal induction in Yosys (`make proof-lock-age` and
  `make proof-place-window`, both in CI, each also run on a broken copy that must fail): a bit of
  a client's lock age that only changes an already settled count, and a place-window term that
  changes a room only where it is above every rank a client can have (specification 12.3).
  Sign-off's own proof of them does not decide within its time, so they stay survivors in its
  figures. cal_switch now also checks the row on which each client starts
  after an apply. The lane bench's overflow run checks only the first gap after each stop, so it
  would not see a wrong second gap.
- A lane reset begun and ended while that lane's clock is stopped resets only the core side of
  the partition, which then reads stale entries (design review T7). The partition is frozen, so
  this stays as a stated behaviour.
- The extended reset_lane run fails outside the sign-off at seed 2: the write pool's assertion
  fires after the fourth lane reset, where a block waits 5 cycles (at most 4). It passes at seeds
  1 and 3 to 16. A trace shows bank 4 overloaded with blocks whose read row has no other free
  bank, a second weakness of the pool's fixed bank order, apart from the reset (specification,
  section 12.3).

Weaknesses noted and left alone:

- Client streams are not scrambled, so a long run of identical blocks (64 or more idles) shows
  valid sync headers at a wrong offset and block lock can take it.
- The backlog flag deletes an idle of a client of three or more slots only while its fill is not
  below its insert threshold, at most one a calendar period (run R30), and while the deskew holds
  rows back such a client inserts only below three quarters of its insert threshold (run R34).
  Held rows below the backlog threshold have no delete that keeps them small, so a restart at full
  load still lets them drain into the other clients (the 2 ms runs above). A form close to the
  insert stop (inserts below half the threshold) once fired the write pool's wait assertion in a
  long run, so the kept form carries that risk too; it was run at seed 1 only in the long runs.
- A `core_rst_n` pulse that no core_clk edge samples low sets IRQ_STATUS bit 0, because the
  partitions' lock synchronizers fall after the top's event logic has left reset. Interface
  specification 9.2 states the core reset as one that holds `core_rst_n` low at a core_clk edge.
- The row-0 check catches a lane whose words are out of place at the first row 0 whose word lacks
  the expected MFAS or lane number, and at the fourth row 0 at the latest.
- The steady stage of ppm_plus is one random start, whose seed offset was chosen so that the RTL
  before run R35 loses a block at the default seed. Whether a client loses a block there depends on
  where it starts in the calendar period, so its pass at one seed is weak evidence; at seeds 1 to
  30 it fails six times (above). The threes_fixed stage likewise draws its line from a seed offset
  chosen so that the RTL before run R38 loses the block at the default seed; on that RTL it failed
  at 6 of 30 seeds, so its pass at the default seed alone would be weak evidence too.
- The check of a quick LANE_ENABLE toggle shows the old fault only with the second write pipelined
  into the first one's last data cycle and with the first write 0.85 to 1.15 ns before a lane clock
  edge, a window taken from the bench's own clock times at 0 ppm. The reset_ahb check of IRQ bit 2
  after an AHB reset covers the one release phase that failed before the mend.
- The count rule on the middle fill (run R38) holds a client whose three slots share one group 7
  cycles under the far limit at its delete threshold, against 15 under the greatest fill, and the
  medium_plus long run loses 12 blocks of its three-slot client in one loss, which has not been
  traced. A form rounded up, with the last cycle's fill in the sum, passed medium_plus and the 59-slot stage at
  every seed but lost a block soon after the start in threes_fixed at seed 19.
- At full load an idle inserted for a large client holds a row and takes about a cycle of lead from
  every client, 3.7 blocks of fill from a client of 59 slots, so that client's inserts below three
  quarters of its threshold feed themselves (ppm_plus seed 24). The insert stop's gate is the same
  fraction for every client size.
- The bench's twelve runs take 45 to 73 s (sign-off's count, the more under load), over the 40 s at which sign-off notes that gate-level
  simulation and mutants slow down. Sign-off's design check allows twelve runs, so the checks of
  the mends are added to the runs nearest them (specification 10.2).

## Using the repository

The tools the project needs are the installed `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform and OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
and Python 3 with pytest. `build/` holds every result; point it at a cache folder if wanted.

The test command, which CI runs, is:

    make ci

The CI rehearsal of the tree of commit 0bc530a (`.ci/run` on a clean clone with an empty HOME) passed in
about 35 minutes, beside the top's run R43 and the bench seed runs; the top's mutant check alone took
29 minutes with the longer ppm runs. After it only documents, run records and the pending list
changed.

It runs the model tests, the two mutant-equivalence proofs, both levels' benches with coverage and
mutants through `signoff`, the
partition's flow through placement with its early sign-off and floorplan check, and the top's
synthesis against the partition's clock-tree views with its early sign-off on the netlist. These
run side by side in one parallel make (`CI_SLOTS`, 6 jobs), each check after the steps it reads. Other
targets are `make lane-final` and `make lane-views` (partition to GDS and its views),
`make top-place` to `make top-final`, `make top-views`, `make handoff` and `make handoff-check`
(each level's hand-off set in `build/handoff/`, the top's once it is routed, with its LEF clipped
to the L, and the check of each set), `make timing-checks-lane`,
`make sim-checks`, `make cycle-model`, `make bench-seeds-top` (every bench run at seeds 1 to 30),
`make bench-ppm-long` (six 2 ms runs at +20 and -20 ppm, about 20 minutes, failing on any lost
block), `make bench-small-fixed` (three fixed bring-ups of clients of one or two slots, failing on
any lost block), `make unit-timing` (each core unit synthesized alone and
timed at SS without wires, failing below +250 ps), `make top-timing-prewire` (the top's synthesis
timed the same way, failing below +200 ps) and `make signoff`. Run R10 was placed with
`make top-place LANE_VIEW_SOURCE=4_cts FLOW_THREADS=8`, which reads the partition's clock-tree
views (without that setting the top waits for the routed partition), and then taken through the
steps of `make top-grt`, by which time the partition's routed views had been written. A trial of
the top (`TRIAL = 1` in its flow settings) runs `flow/dmp_top/global_route_trial.tcl` in place of the
flow's own global route, keeps the overflow and routes in detail with one pass. The default is a full
run. While core_clk misses in the RTL, no stage repairs setup (`SETUP_REPAIR = 0`).
The partition's GDS and the top's global route and final steps are file rules, so that a second
make over a built tree (for example `make top-handoff` after sign-off) leaves the judged GDS alone.
The top's ECO stage (specification 7.6) is one of these rules, `6_2_eco.odb` between the fill step
and the final report. It was tried on a copy of the routed partition (run R27), where its detailed
route did not finish, and on the top of run R37, where it was stopped in its incremental global
route; runs R37 and R40 reached the final report without it, by copying the filled database to its
output (`runs/`, records R37 and R40).
The top's detailed route needs about 48 GB at 8 threads, nearly all of a 48 GB machine, so nothing
should run beside it. At 12 threads its first pass took 39 minutes with 47.8 GB resident and up to
19 GB in swap (run R28), and 39 minutes with a peak of 48.9 GB on the layer capacities of run R40
(65 minutes at 8 threads in R37).

The outline is a true L: the die is the L polygon, so no notch blockage is needed inside the flow.
