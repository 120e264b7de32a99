=================================================
R43 dmp_top of commit bb4a9eb, to the global route
=================================================

This run lays out the RTL of commit bb4a9eb (the rate adapter of run R41) with the flow of run R40,
from synthesis, against the partition of run R42, at 8 threads. It ran from a worktree of that
commit with the flow's steps called one by one (``make synth``, ``floorplan``, ``place``, ``cts``,
the shift session, ``grt`` and the second shift session), because the partition's own make target
was still routing the partition beside it. The global route step's repair was still running when
this record was written, so the second shift session, the detailed route, sign-off and the
project's timing checks were not run. No routed top of this RTL exists, and the last routed top is
that of run R40 (commit 4463695).

1 Synthesis to the clock tree
=============================

Synthesis gives 224,976 cells and 41,783.6 um2 (R39 221,710 and 41,281.0 um2 for commit 4463695).
The rate adapter's start logic adds the slot counts of each client in each read group (384 flops)
and the wait after a delete; the rest of the 3,266 cells was not traced. The outline follows the
top's own logic, so Q grows from 201.96 um to 205.20 um (S = 410.40 um).

The placement repair inserted 7,259 buffers in 3,357 nets and resized 1,918 cells (R39 7,118 in
3,294) and took 1 h 22 min, a third of it system time, beside the bench runs and the CI rehearsal.
Global placement took 14 minutes.

The clock tree step built 1,456 and 203 clock buffers and balanced the partitions' core_clk pins to
the top's flops in four steps::

    Balance  3: partition pins 460.5 ps (spread 15.0), partition flops 579.7 ps, top flops 587.9 ps (spread 89.8), gap -8.3 ps

and inserted 668 hold buffers (R39 644). The shift session took 12 rounds of the scan_clk balance,
as in R39, inserted 2,436 hold buffers (R39 3,196) and left shift hold at +5.7 ps (from -86.3 ps).
It leaves one slew violation on the input of the first scan balance buffer at the core clock mux::

    clkbuf_scan_balance_0_u_core_clock_mux_0/A  320.00  391.82  -71.82 (VIOLATED)

2 Global route
==============

The global route ran from the shift session's database at 8 threads in about 55 minutes with the
layer capacities of run R40, and ended with no overflow and 3,323,264 um of wire (R40 3,325,836 um)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2059182       1009864           49.04%             0 /  0 /  0
    M3             2695075       1377576           51.11%             0 /  0 /  0
    M4             2290515       1008317           44.02%             0 /  0 /  0
    Total         13241253       4884330           36.89%             0 /  0 /  0

The repair that follows in the same step had worked through about 10,000 of its 242,000 nets in
the first 4 minutes, a pace at which it needs hours. Its slowness, like the placement repair's, was
not traced.
