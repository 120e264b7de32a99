======================================================
R38 count rule on the middle fill of a calendar period
======================================================

A client of three slots lost a block at full load and +20 ppm on the calendar of the new
threes_fixed stage of ppm_plus (seven clients of three slots and one of 59, the planned thresholds,
81 words of skew). The RTL of commit b0ea3f1 passes that stage at its default seed and the RTL of
commit e885370, whose count rule compares the greatest fill of each period (run R35), loses five
blocks of client 6. This record gives the cause found in a trace, the mend and the runs before and
after. The RTL is that of commit 41a0796 before the mend and of commit 4463695 after it.

1 Cause
=======

A client whose three slots share one group reads its three blocks in one cycle, so its fill swings
by three blocks in every period, and the leads of its blocks follow the least fill L of the period,
from 16L/3 to 16L/3 + 16 cycles. The greatest fill lies three blocks above L. With the insert
threshold of 6 and the delete threshold of 9 compared with the greatest fill, the client is held
with L between 3 and 6, a least lead of 16 to 32 cycles. At full load no idle can be inserted (the
insert stop admits one only below a greatest fill of 5, and rows with room for an idle are rare),
while a delete at a peak and the backlog flag take blocks, so the client sits at the bottom of its
band and the GMP swing of about two blocks then brings a block under LEAD_MIN.

The rate adapter was traced in a scratch build outside the repository, one line a calendar period
with the greatest (G) and least (L) fill of the period and the registered flags. ppm_plus seed 6,
client 1 (three slots) in the threes_59 stage, greatest fill rule, the last periods before its
loss::

    TRACE 18598.0 c1 n3 run1 G6 L4 ins1 del0 sf0 br0 stop16 bl0
    TRACE 18610.8 c1 n3 run1 G6 L4 ins0 del0 sf0 br1 stop16 bl0
    TRACE 18623.6 c1 n3 run1 G6 L3 ins0 del0 sf0 br1 stop16 bl0
    TRACE 18636.4 c1 n3 run0 G5 L0 ins0 del0 sf0 br0 stop16 bl0 LATE@14(f2) flush

Over the 1,120 running periods before it, L was 2 to 7, most often 4 (522 periods) and 3 (265);
the insert stop was set in every cycle (stop16), and no idle was inserted.

2 Fix
=====

The count rule, the backlog delete gate and the insert stop now compare the middle fill of each
calendar period, the mean of its greatest and least fill rounded down, held from the end of the
period to the end of the next (specification, sections 4.3 and 4.4). The window runs from a
period's last cycle to the cycle before the next one's last, so that the sum at the period's end is
taken from the two window registers. For a client whose slots
share one or two groups that value lies n/2 blocks above the least fill, and for a client whose
slots are spread it lies near both, so the planned thresholds hold both kinds at the same mean
lead. A bunched client is held with L between 1.5n and 2.5n, leads of 24 to 56 cycles, half a
visit higher than under the greatest fill. The placement decisions still start from flops.

With the first form of the mend, which also took the last cycle's fill into the sum, client 1's L
was 3 to 7 over the same stretch of seed 6, most often 5 (537 periods) and 4 (226), and it lost no
block. That form timed at -360.3 ps alone from the fill register to the middle fill (a compare, a
select, a second compare and select, and the adder in one cycle), which the window registers
remove.

The rate adapter was timed alone with ``make build/unit_timing/core_rate_adapter/timing.csv`` and
``make unit-paths`` (one thread each):

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Figure
     - Run R35
     - Kept form
   * - WNS (write pool)
     - -574.3 ps
     - -572.0 ps
   * - Cells, flops
     - 109,082, 8,905
     - 109,806, 8,977
   * - Fill loop
     - +47.9 ps
     - +5.4 ps
   * - Fill to ``period_greatest``, ``period_least``
     - +232.7 ps
     - +182.3 and +232.2 ps
   * - Window registers to ``middle_fill``
     - +214.6 ps (to ``greatest_fill``)
     - +43.5 ps
   * - Insert and delete flags to ``insert_ready``
     - +140.8 ps
     - +190.7 ps
   * - Placement decisions to the stage 2 registers
     - -71.6 ps
     - -5.0 ps

The fill loop's logic is unchanged; its slack moved by 42 ps with the mapping. The new path to the
middle fill and the fill loop stay under the units' +250 ps target.

Two other forms were built and run and not kept:

- The insert and delete flags on the greatest fill, the backlog delete gate and the insert stop on
  the middle fill. threes_fixed failed at seeds 2, 4 and 11, and the full-load long runs lost
  17,197 and 15,558 blocks.
- The middle fill rounded up, with the last cycle's fill in the sum. It holds a three-slot client
  half a block lower. threes_fixed failed at seed 19 (24 blocks lost, soon after the start) and the
  steady stage at seeds 2, 19, 21, 25 and 29, the 59-slot stage passed at every seed, and the 2 ms
  runs lost no block at medium load and 13,395 and 11,125 at full load. It was not kept because
  threes_fixed is the case this record mends.

3 Results
=========

Bench seeds 1 to 30 of every run (``scripts/bench_seeds.py``) give the stages below that lose a
block, raise UNDERFLOW_COUNT or leave a client stopped. The small stage holds clients of one or two
slots, which the held-lead rule keeps, and is not listed. The first column is the RTL of commit
41a0796 with the bench of this commit, the second the first form of the mend, the third the kept
form. Every other run passes at every seed with the kept form, workload and idle_insert among them
(seeds 11 and 12 failed before).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - Greatest fill (41a0796)
     - First form
     - Kept form
   * - ppm_plus threes_59
     - 6, 28
     - 24
     - 24
   * - ppm_plus steady
     - 2, 18, 21, 25, 29
     - 2, 3, 21, 25
     - 2, 3, 18, 21, 24, 25
   * - ppm_plus threes_fixed
     - 1, 13, 14, 18, 19, 27
     - none
     - none
   * - ppm_minus threes_30
     - 8, 9
     - 8, 9, 28
     - 8, 9, 28

The 2 ms runs of ``make bench-ppm-long`` (seed 1) lose the blocks below (losses in brackets).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Greatest fill (41a0796)
     - Flags on the greatest fill
     - Kept form
   * - small_plus, small_minus
     - 2,855 and 2,611
     - 2,855 and 2,611
     - 2,855 and 2,611
   * - medium_plus, medium_minus
     - 0 and 0
     - 0 and 0
     - 12 (1) and 0
   * - full_plus
     - 17,367 (63)
     - 17,197 (65)
     - 13,777 (59)
   * - full_minus
     - 17,875 (62)
     - 15,558 (64)
     - 10,052 (39)

Every run of the sign-off bench passes at its default seed with the kept form (workload 4.9999
blocks a cycle).

4 What stays open
=================

- ppm_plus seed 24 fails in the threes_59 stage. Its client of 59 slots inserts 158 idles and
  deletes none, and every client then restarts at once (IRQ_STATUS 0x46). At full load an idle
  inserted for that client holds a row, which takes a cycle of lead, about 3.7 blocks of its fill,
  from it and from every other client, so its inserts below three quarters of its threshold feed
  themselves. The first form failed there too, by a three-slot client whose fill drained by four
  blocks with no delete or insert, which the restart then spread to every client. No form of the
  count rule removes either.
- medium_plus loses 12 blocks of its three-slot client in one loss near 1,954 us, after 124
  inserted and 128 deleted idles, which has not been traced. The kept form leaves a bunched
  three-slot client 7 cycles under the far limit at its delete threshold.
- The steady stage and threes_30 still lose blocks at a few seeds soon after a client's start,
  and the clients of one or two slots are unchanged.
