=============================================================
R39 dmp_top of the RTL of commit 4463695, toward global route
=============================================================

This run lays out the RTL of commit 4463695 (the count rule on the middle fill of run R38) with
the flow of runs R36 and R37, at 8 threads, from synthesis toward the global route and its shift
session. The partition is the one signed off beside run R32. The detailed route, the ECO stage and
sign-off were not run.

1 Synthesis to the clock tree
=============================

Synthesis gives 221,710 cells and 41,281.0 um2 (R37 218,292 and 40,938.6 um2), 3,418 cells more.
The rate adapter synthesized alone grew by 724 cells between runs R35 and R38, and the rest of the
difference was not traced. The floorplan keeps Q = 201.96 um. The placement repair inserted 7,118 buffers in 3,294 nets (R37
7,240 in 3,378).

Synthesis and global placement ran twice. A checkout in the source tree renewed the files' dates
between the placement and the clock tree, so make ran both again. The second pass gave the same
instance areas (55,487.592 um2 at the floorplan, 26,557.222 um2 of movable cells at global
placement), so the first pass's resized and legalized databases were kept by touching them, and
the run went on from the clock tree.

The clock tree step inserted 644 hold buffers. The shift session after it needed 12 rounds of the
scan_clk balance (R37 4), each adding one delay buffer of about 33 ps to the shortest legs, and
ended with the legs at 1,047.6 to 1,082.2 ps (R37 947.3 to 962.2 ps). It inserted 3,196 hold
buffers (R37 2,438) and left shift hold at +4.8 ps. Why the balance ran 12 rounds here was not
traced.

2 Global route
==============

The global route has no overflow on any layer and 3,183,161 um of wire (R37 3,160,321 um), with
M2 and M3 at 46.1% and 49.1% of their resources::

    M2             2563762       1182865           46.14%             0 /  0 /  0
    M3             3130661       1537551           49.11%             0 /  0 /  0
    Total         14217557       4712839           33.15%             0 /  0 /  0

The global route step's repair inserted 837 buffers in 449 nets and 273 hold buffers (R37 1,101
in 575 nets and 212). The second shift session on the global route database then stopped with an
error in its crossing step (``STA-2204`` from ``get_property`` on a list of three instances, at line
101 of ``repair_shift_hold.tcl``, after more than 1,000 ``STA-0101`` warnings for an object named
NULL), where run R37's session found 253 endpoints. It was not traced, so 5_1_grt.odb holds the
global route without the second shift hold repair, and no timing is given for this run.
