======================================================
R17 dmp_lane rebuilt from a clean folder, SIGNOFF PASS
======================================================

The partition was built again from synthesis to GDS in an empty build folder with
``make signoff-lane FLOW_THREADS=4 JOBS=3``, started from commit cf403a1. Its RTL is that of the
freeze (commit c7a9ad8) and its flow that of run R16. The sign-off and the project's own checks ran
from the same working tree after the partition bench of commits 16c834c and 957c67d had been merged
(a test-mode check in the resets run, and resets that fall at 1 ps), so the bench and mutant
results are those of the new bench. The rebuild repeats R16 exactly: the same 9,149 synthesized
cells, the same 59.00 um die and the same routed wire length (55,576 um), so the record check now
passes against the figures written after R16.

1 Flow
======

Every stage ran with 4 threads. The detailed route took 59.5 minutes and the stages to GDS 67.5
minutes together; the sign-off took 8.5 minutes with 3 jobs, the deck being the longest check.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Elapsed (s)
   * - Synthesis
     - 30
   * - Floorplan, macro, taps, grid
     - 56
   * - Placement
     - 117
   * - Clock tree
     - 45
   * - Global route
     - 167
   * - Detailed route
     - 3,570
   * - Fill, final report
     - 67

2 Sign-off
==========

The tool's last lines were::

    PASS  drc          3 of 3 items passed, 495 s
            note: 12910 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 511 s
            note: survivor 3 (all): rtl/lane/lane_elastic_buffer.sv:153: bit 1 of a constant
            inverted in 'read_count_seen >= pointer_t'(DEPTH)'
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles=20766 synth_cells=9149 die_area_um2=3480.4 core_area_um2=3010.1
             cell_area_um2=1631.3 wire_length_um=55576 power_mw=14.642 period_ns=0.8
             setup_slack_ns=0.002709 hold_slack_ns=0.0046 timed_endpoints=10094
    SIGNOFF PASS dmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures against R16 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R16
     - R17
   * - Verdict
     - FAIL (record only)
     - PASS
   * - Setup, worst over both clocks, SS
     - +2.7 ps
     - +2.7 ps (``lane_rxdata[10]`` into the word aligner)
   * - Hold, FF
     - +4.6 ps
     - +4.6 ps
   * - Static IR drop
     - 0.43%
     - 0.43% (VSS), 0.42% (VDD)
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Lines, branches covered
     - 99.3%, 98.9%
     - 99.3%, 98.9%
   * - Mutants caught
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Power (TT, lock run)
     - 14.64 mW
     - 14.64 mW

3 The project's own checks
==========================

``make signoff-lane`` went on to the project's checks on the routed netlist and SPEF, and all of
them passed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - Clock report
     - core_clk 107.7 to 158.5 ps, skew 50.8 ps; lane_rxclk 213.6 to 284.2 ps, skew 70.6 ps
   * - Gray pointer buses
     - skew 13.1 and 16.6 ps, launch to first synchronizer 122.0 and 111.6 ps
   * - Elastic-buffer read path
     - 335.7 ps into core flops (66 paths)
   * - SLVT share
     - 22.0% of 9,978 cells
   * - Flat timing
     - func SS setup +2.7 ps, hold +26.8 ps; FF hold +4.6 ps; shift SS setup +686.5 ps, FF
       hold +4.6 ps
   * - Scan shift
     - SCAN SHIFT PASS, 2 chains, 2,427 scan flops (6 reset synchronizer flops have no scan twin)
   * - Four-state
     - FOURSTATE PASS, 8 control outputs known after reset
   * - Floorplan and hand-off checks
     - pass (57.8% utilization, abstract 58.995 um square, pins on their sides, supplies on M5)

The partition is signed off at this commit. Its setup margin is small (+2.7 ps on a lane input
port), and hold at FF inside the partition is 4.6 ps, so the 4 to 6 ps by which hold inside a
block can read worse in flat timing of the whole hierarchy is not fully covered.
