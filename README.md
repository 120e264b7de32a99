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

**The design is not signed off.** The lane partition is signed off: its whole sign-off passes on the
routed partition, rebuilt in run R11 with the figures of run R6. The top's RTL passes every bench
run and meets its throughput and 12-cycle bound, but its logic is still about five times its cell
limit of 40,000 (three times the 60,000 allowed at synthesis), and its write pool's one-cycle
matching loop is about 1.5 ns deep before any wire (run R8). The top is therefore built only as a
trial, in an outline grown to Q = 210.60 um (`TRIAL_Q` in its flow configuration), through its
clock tree and a global route (runs R9 and R10). There core_clk misses by about 2.4 ns, its
insertion exceeds 600 ps, and the global route keeps overflow over the west bank, so the top was
not detail-routed and has no GDS or sign-off.

Figures below come from runs R6 and R11 (flow and sign-off of the partition, RTL unchanged since
commit b327c78, flow of commit 627319c), runs R9 and R10 (the top's trial through global route,
RTL of commits 011798a and 29f1754) and the CI rehearsal of commit 22137b5 (RTL and bench of this
commit), unless a row names another run.

## Targets and results

The requirements' targets are listed below against what has been measured.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, dmp_lane, SS with OCV | 0 ps | +13.6 ps func, +683.8 ps shift (sign-off) | runs R6, R11 |
| Hold, dmp_lane, SS and FF | 0 ps | func and shift +25.4 ps (SS), +3.7 ps (FF) | runs R6, R11 |
| Setup and hold, dmp_top | 0 ps | trial in a grown outline after clock tree and global route: core_clk -2,430 ps, hclk -632 ps (path since removed, review row C8), lane clocks -394 to +89 ps (the partitions' scan_out ports) at SS; hold -13.8 ps at FF; overflow 2,631 (R10, with the AHB fix and bank strips: core_clk -2,975 ps, hclk -509 ps on the registers' map fetch, hold +6.0 ps at FF, overflow 1,947) | runs R9, R10 |
| SLVT share | 35% | 23.2% (dmp_lane); 9.8% in the top's trial placement | runs R6, R11, R10, own script |
| core_clk insertion, skew | 600 ps, 100 ps | 112 to 159 ps, 47 ps inside dmp_lane; on the top's trial, 621 to 754 ps (R9) and 632 to 726 ps (R10) at the top's flops and about 510 to 570 ps at the partition pins, missed in the grown outline (global route); 488 ps and 87 ps over both levels on a stub top in the derived outline | runs R6, R9, R10, R5 |
| lane_rxclk insertion, skew | 350 ps, 80 ps | 211 to 277 ps, 66 ps | runs R6, R11, own script |
| Gray bus skew, launch to first synchronizer | 200 ps, 800 ps | 17.6 ps and 8.4 ps, 122.7 ps | runs R6, R11, own script |
| Elastic-buffer read path into core flops | 800 ps | 323.2 ps | runs R6, R11, own script |
| Static IR drop | 3% (1% partition, 2% top) | 0.42% in dmp_lane; top not run | runs R6, R11 |
| No block lost at +/-20 ppm with 100 ns skew | 0 lost | none lost at +20 ppm and at -20 ppm (default seed; see open items) | bench ppm_plus, ppm_minus |
| Blocks per core cycle | 4.99 | 4.9994, no block lost | bench workload |
| Deskew read to bank write | 12 cycles | 12 or less for every block in every run (longest pool wait 4 cycles) | bench, RTL assertion |
| DRC, LVS | no error beyond a stock block's | dmp_lane: 0 markers, LVS passes; top not detail-routed | runs R6, R11 |
| Coverage, lines and branches | 90% | dmp_lane 99.3% and 98.9%; dmp_top 99.2% and 98.3% | sign-off |
| Mutants caught | 85% and 70% | dmp_lane 28 of 30, 20 of 20; dmp_top 26 of 30 (86.7%), 18 of 20 | sign-off |
| Cells, dmp_lane | 40,000 (60,000 at synthesis) | 9,093 | runs R6, R11 |
| Cells, dmp_top | 40,000 (60,000 at synthesis) | 195,953 with partitions and banks, 20,146 flops, of which sign-off counts 175,750 | run R10 (RTL of this commit) |

## What is closed and what is open

Closed at this commit: the specification and the review table (`doc/`), with review row C8 (the
AHB ready is high during reset and has no path from `hresetn`), the reference model and the
cycle model with their tests (`model/`), the full RTL of both levels, both benches with coverage
and mutants in CI, the partition's flow to GDS with hand-off views and its sign-off, constraints for
both levels and modes, and the project's own scripts for clock insertion and skew, Gray-bus skew,
the elastic-buffer read path, the SLVT share, flat timing, scan shift simulation and the four-state
reset check.

Open, each listed in `signoff/pending` where the sign-off command checks it:

- The top's size. The write pool lets any of the five banks take any pending block, which the
  fully loaded banks need, and its matching and payload paths alone are about 58,600 generic
  cells. No smaller write path that was judged kept both the 12-cycle bound and the throughput.
  The top is therefore not placed in its derived outline.
- The top's core_clk timing. The pool's grant, bank after bank, feeds both the banks' write data
  and its own next state in one cycle, -804 ps before any wire (run R8). A registered grant closes
  the path to the banks but leaves the loop at -727 ps and needs a pool wait of three cycles, which
  the bench shows the pool cannot hold. Placement and the deskew pacing miss by about 720 ps too.
  After the clock tree and global route of the trial the top misses by 2,430 ps (run R9) and,
  with repair on the global-route wires, by 2,975 ps (run R10).
- The top's trial through global route (runs R9 and R10). core_clk reaches the top's flops at up to
  754 ps in the grown outline, over the 600 ps target. The global route keeps overflow where the
  west arm's wires cross the west bank, over which only M6 runs east to west (2,631 in R9, 1,947 in
  R10 with the rows cut along the bank pin edges). hclk misses by 509 ps on the registers' map fetch
  after R10's global route, and the lane clocks by up to 339 ps at the partitions' `scan_out` ports,
  whose func budget is 100 ps. `test_mode` has no buffer in either run's database. Its placed tree
  (review row C9), with the placement repair, gives every load 8 to 44 ps on R10's placement, but
  has not been through a whole flow run. `scan_clk` reaches its partition buffers with 974 ps,
  because the tree builder skips that net. The flow's own global route step refuses any overflow
  after its incremental passes (GRT-0116), so the trial uses a script of its own. The top was not
  detail-routed, so it has no GDS, no sign-off, and no flat timing with the partitions.
- ppm_plus and ppm_minus pass at the default seed but fail at about half of seeds 1 to 30 (17 and
  13 of 30 pass), on one- and two-slot clients placed beyond their four visits or too late. The
  lead of a one-slot client wanders over nearly the whole range that four visits give, so its fill
  rule needs a change; three changes were tried and not kept (specification, section 12.3).
  cal_switch passes at all 30 seeds since the pacing correction of commit 5780404.
- Flat timing of the partition passes in both modes at both corners (`make flat-timing-lane`).
  OpenSTA drops the only rising clock arc of the ASAP7 clock gate when its test enable is held at
  1, so the loader times the elastic buffer's entry gates with that pin at 0 in shift, as in func.
  Flat timing of the whole hierarchy has not been run, because the top has no routed database, so
  whether the loader joins the top's SPEF to the partitions' at their pins is not known. The
  four-state check runs on the top only through a Yosys netlist, because Icarus does not elaborate
  several core units.
- RTL freeze is not declared, because the top's RTL must still change for its size and its
  core_clk loop.

A weakness noted and left alone: client streams are not scrambled, so a long run of identical
blocks (64 or more idles) shows valid sync headers at a wrong offset and block lock can take it.

## Using the repository

The tools the project needs are the installed `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform and OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
and Python 3 with pytest. `build/` holds every result; point it at a cache folder if wanted.

The test command, which CI runs, is:

    make ci

It runs the model tests, both levels' benches with coverage and mutants through `signoff`, the
partition's flow through placement with its early sign-off and floorplan check, and the top's
synthesis against the partition's clock-tree views with its early sign-off on the netlist. Other
targets are `make lane-final` and `make lane-views` (partition to GDS and its views),
`make lane-handoff`, `make top-place` to `make top-final`, `make top-views` and `make top-handoff`
(the top's views and hand-off set, with its LEF clipped to the L), `make timing-checks-lane`,
`make sim-checks`, `make cycle-model` and `make signoff`. Run R10 was placed with
`make top-place LANE_VIEW_SOURCE=4_cts FLOW_THREADS=8`, which reads the partition's clock-tree
views (without that setting the top waits for the routed partition), and then taken through the
steps of `make top-grt`, by which time the partition's routed views had been written. In a trial
outline `top-grt` runs `flow/dmp_top/global_route_trial.tcl` in place of the flow's own step.

The outline is a true L: the die is the L polygon, so no notch blockage is needed inside the flow.
