===========================================================
R42 dmp_lane rebuilt from an empty build folder, SIGNOFF PASS
===========================================================

The build folder was empty at the start of this run, so the partition was built again at its
frozen RTL from synthesis to GDS with ``make lane-views FLOW_THREADS=4``, from the tree of commit
77b92e2, and signed off with ``signoff run signoff/dmp_lane.toml -j 3`` followed by the project's
own partition checks (``make timing-checks-lane scan-shift-lane four-state-lane
lane-floorplan-check lane-handoff-check``). Up to eleven bench runs and builds of the top's bench ran
on the machine beside it.

1 Flow
======

The figures repeat run R17: 9,149 synthesized cells, a die of 59.00 um, 55,575.8 um of routed wire
and no router marker. The detailed route took 2 h 28 min in seven passes at 4 threads, against 59.5
minutes in R17; its passes went from 4,758 markers to 732, 539, 61, 16 and 10, and its stubborn-tile
passes on the last ten took about 25 minutes each. The slower route was not traced to the machine's
load or to the installed router.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Elapsed
   * - Synthesis
     - 23 s
   * - Global placement
     - 1 min 15 s
   * - Clock tree
     - 1 min 21 s
   * - Global route
     - 4 min 12 s
   * - Detailed route
     - 2 h 27 min 46 s
   * - Final report
     - 1 min 39 s

2 Sign-off
==========

Sign-off 1.6d gives SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels, goals
and faults not applicable::

    SIGNOFF PASS dmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures: setup +2.7 ps func and +686.5 ps shift at SS, hold +26.8 ps at SS and +4.6 ps at FF in
both modes, 14.6 mW on the workload, 0.43% of static drop, 99.3% of lines and 98.9% of branches
covered, 100% of mutants and control mutants caught. The project's partition checks pass
(``PASS: 0 of the checks failed``).

The top's run R43 reads these routed views. A first start of it, on views written from the
partition's clock-tree database while the partition was still being routed, stopped in its
floorplan when those views were written again, and was begun anew from synthesis.
