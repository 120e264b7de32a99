=======================================
R2 dmp_top synthesis and floorplan
=======================================

The top was synthesized flat at the slow corner from commit 1e40bd4 with the eight partitions as
hard blocks, and floorplanned as the L outline with the partitions in 2 x 2 arrays on each arm, the
five banks under the north edge of the corner quadrant and the pins on their planned edges.
Synthesis took 46 minutes, 41 of them in ABC on 532,000 gates.

1 What the tools said
=====================

Synthesis reported 218,874 cells and 22,213 flops, 40,027 um2 including the partitions and about
25,000 um2 of the top's own logic. At the floorplan, timing showed 7,966 failing endpoints, a WNS of
-400 ps on the rate adapter and a TNS of -576.7 ns. Global placement stopped with::

    [ERROR GPL-0301] Utilization 120.962 % exceeds 100%.

The movable cells need 28,091 um2 against 23,223 um2 free in the outline.

2 Diagnosis
===========

The top's own logic is about ten times its plan of 20,000 instances. Generic gate counts of each
unit point at the back half of the core: the rate adapter and its placement lists, and the block
buffer, whose row tables were written from nine ports with a priority per bit. The front half
(deskew control, reorder, TS demux, GMP demapper and block extractor) is about 56,000 generic gates.

3 Fix and state
===============

The back half has since been rebuilt around a write pool, and its tables are being restructured to
cut its size. The outline was derived from the partition size, as the plan asks, and was not grown
to fit the logic. The top has not been placed, so no placed timing exists for it.
