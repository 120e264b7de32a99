# Rainier-DMP

Rainier-DMP is a 400G OTN-to-FlexE client demapper. It takes an OTUC4 from eight SerDes lanes
(822.3 MHz recovered clocks, 64 bits a clock), aligns, deskews and demultiplexes its 80 tributary
slots, removes GMP stuff, finds the 66b blocks of up to eight ODUflex clients and hands them to the
FlexE shim as five blocks per 1.25 GHz core cycle, in an 80-slot A/B calendar. It is built in the
ASAP7 PDK with OpenROAD-flow-scripts as two levels: the lane partition `dmp_lane`, placed eight
times, and the top `dmp_top` with the core pipeline, the block buffer and the AHB-Lite registers.

![dmp_lane placed](doc/images/dmp_lane_placed.png)

*The lane partition after placement (run R1): standard cells in blue, the 128 x 64 deskew RAM in
orange on the east edge with its pins facing the logic, lane pins on the lower west edge.*

**The design is not signed off.** The partition is placed and has a clock tree; the top's logic is
about ten times its plan and does not fit its outline, and the fully loaded block buffer misses its
12-cycle write bound in a few cycles. Figures below come from commit aec8fa9 for the flow runs and
commit ee5429e for the RTL and bench, unless a row names another run.

## Targets and results

The requirements' targets are listed below against what has been measured so far.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, dmp_lane, SS with OCV | 0 ps | core_clk +50.8 ps, lane_rxclk +473.6 ps after clock tree (flow report, not sign-off) | run R1 |
| Hold, dmp_lane, SS | 0 ps | +0.2 ps after clock tree at SS; FF not run | run R1 |
| Setup and hold, dmp_top | 0 ps | not placed; -400 ps at floorplan | run R2 |
| SLVT share | 35% | 23.9% (dmp_lane); top not measured | run R1 |
| core_clk insertion, skew | 600 ps, 100 ps | 149 to 204 ps, 56 ps inside dmp_lane with the stock tree; top not built | run R1 |
| lane_rxclk insertion, skew | 350 ps, 80 ps | 219 to 292 ps, 72 ps | run R1 |
| Gray bus skew, launch to first synchronizer | 200 ps, 800 ps | bounded by 800 ps maximum delay in the SDC, worst slack +461 ps; skew not measured | run R1 |
| Elastic-buffer read path into core flops | 800 ps | same bound, within the +461 ps above | run R1 |
| Static IR drop | 3% (1% partition, 2% top) | not run | |
| No block lost at +/-20 ppm with 100 ns skew | 0 lost | +20 ppm: none lost, run passes; -20 ppm: one underflow while a two-slot client starts | bench ppm_plus, ppm_minus |
| Blocks per core cycle | 4.99 | 4.9951 (the run itself stops on the 12-cycle assertion under signoff) | bench workload |
| Deskew read to bank write | 12 cycles | 12 in steady state at full load; 13, and once 14, while clients gain lock or idles are inserted | bench, RTL assertion |
| Cells, dmp_lane | 40,000 (1.5 x allowed at synthesis) | 9,094 | run R1 |
| Cells, dmp_top | 40,000 (1.5 x allowed at synthesis) | 241,735 (218,874 before the write pool) | runs R3, R2 |

## What is closed and what is open

Closed at this commit: the specification and the review table (`doc/`), the reference model and
the cycle model with their tests (`model/`), the full RTL of both levels, the lane bench (six runs,
28 of 30 mutants caught), constraints for both levels and modes, and the partition's flow through
clock tree and timing views with its floorplan check.

Open, each listed in `signoff/pending` where the sign-off command checks it:

- The 12-cycle write bound. The write pool's matching is maximal and writes 5.0 blocks a cycle at
  full load, but the deskew pacing undercounts the blocks of rows in flight while clients gain lock
  and while idles are inserted, so a few blocks wait 4 cycles against 3. Eight of the ten top bench
  runs stop on that RTL assertion; registers and ppm_plus pass. The matching is also about 52 gate
  levels in one cycle and will not close at 0.8 ns as written.
- After a calendar switch that also moves TSs, the changed clients overflow and restart; a one-slot
  client restarts after a calendar change (worst_calendar) and a two-slot client once at start
  (ppm_minus).
- The top's size (241,735 cells against 40,000 planned) and so its placement.
- Routing, GDS, IR drop and sign-off at both levels; coverage and the project's own scripts for
  insertion, Gray-bus skew, flat timing and scan shift.

A weakness noted and left alone: client streams are not scrambled, so a long run of identical
blocks (64 or more idles) shows valid sync headers at a wrong offset and block lock can take it.

## Using the repository

The tools the project needs are the installed `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, KLayout and Python 3 with pytest.
`build/` holds every result; point it at a cache folder if wanted.

The test command, which CI runs, is:

    make ci

It runs the model tests, the partition's bench and mutants and the top's bench through `signoff`
(mutants join at the top once its bench passes), the partition's flow through placement with its
early sign-off and floorplan check, and the top's early sign-off on its synthesized netlist. The top
synthesis takes about 45 minutes of it. Other targets are `make lane-place`, `make lane-views`, `make top-place`,
`make cycle-model` and `make signoff`.

The outline is a true L: the die is the L polygon, so no notch blockage is needed inside the flow.
