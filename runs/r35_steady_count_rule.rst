=========================================================
R35 count rule in steady state: greatest fill of a period
=========================================================

A client of 8 slots lost a block in steady state at +19.9 ppm on a calendar with the planned
thresholds (insert 2n, delete 3n, interface specification, section 6.6). The steady stage of
ppm_plus (seven clients of 10, 8, 8, 9, 10, 8 and 9 slots after a fresh bring-up, 6 words of skew)
shows it on the RTL of commit b0ea3f1. This record gives the cause found in a trace, the mend and
the runs before and after.

1 Cause
=======

Client 5 holds slots 60 to 67, so all eight of its reads fall in groups 12 and 13 of each calendar
period. The count rule compared the fill sampled at the end of the period (phase 15), two cycles
after those reads, when the fill is at its lowest. The rate adapter was traced in a scratch copy
outside the repository (the fill, the sampled value, the lead of each placed block, the deletes and
inserts of client 5 in every cycle). In a 100 us run of the same calendar at seed 2 the sample
stayed at 23 while the fill climbed to 30 before each read burst, and the next block was placed
64 cycles ahead and discarded as far::

    TR 69761 c=5 fill=23 filt=23 ph=15 rd=0 n=0
    TR 69775 c=5 fill=30 filt=23 ph=13 rd=5 n=1 lmin=48 lmax=48
    TR 69776 c=5 fill=25 filt=23 ph=14 rd=3 n=2 lmin=47 lmax=62
    TR 69789 c=5 fill=30 filt=23 ph=11 rd=0 n=1 lmin=50 lmax=50
    TR 69790 c=5 fill=30 filt=23 ph=12 rd=0 n=2 lmin=49 lmax=64 far=1

Over the 65,000 cycles before the loss the fill of client 5 spanned 0 to 31 (15 to 31 after its
start), the sample 11 to 25, and its leads 21 to 63 cycles. No idle was deleted, because the sample
never rose above 24, and 8 idles were inserted whenever it fell below 16. The fill swings by 6 to
8 blocks within each period (up to 11), which is the read burst, and the sample itself wanders by
about 6 blocks with a period of three frames (4,360 cycles), from the GMP count of 94, 94 and 93
chunks per frame around the nominal 93.66. The band of 8 blocks between the thresholds therefore
held a value 7 to 8 blocks under the fill that sets the lead. The backlog delete gate and the insert
stop read the same sample.

2 Fix
=====

The count rule now compares the greatest fill of each calendar period, held from the end of the
period to the end of the next, with both thresholds, and the backlog delete gate and the insert stop
read it too. The fill loop is unchanged; the greatest fill is a compare and a select after the fill
register. A client of three or more slots deletes on its thresholds once in a period: the flag is
cleared from two cycles after its first delete until the period ends, because the greatest fill of
that period still holds the fill from before the delete.

Three other forms were built and run and not kept:

- Insert compared with the least fill of the period and delete with the greatest. The band then
  bounds both extremes, but for client 5 the read burst alone nearly fills it, so the three-frame
  wander drove an insert and a delete in most frames. On the calendar above, 20 us at seeds 1 to 40,
  the inserts and deletes rose from 812 and 750 to 24,708 and 24,948, and three seeds lost blocks of
  clients 1 and 6 in steady state that had lost none before.
- The greatest fill alone, with the flag standing for a whole period. Sign-off's idle_insert run
  (insert 3n above delete 2n) then failed at its default seed: client 5, of 10 slots, had 7 idles of
  one run deleted in 22 cycles, from a fill of 18 to 5, and its next block was late (UNDERFLOW_COUNT
  2).
- The greatest fill moved down by each deleted and up by each inserted idle, which passed that run
  but gave new paths of -467.2 and -481.4 ps in the unit timing (a count of the row's deletes, a
  subtract and a compare in one cycle).
- The kept form with the backlog delete gate and the insert stop on the least fill of the period,
  as guards of the oldest block. Its long runs at full load lost 19,246 blocks in 69 losses at
  +20 ppm and 13,275 in 53 at -20 ppm, with the medium runs unchanged (table in section 3).

3 Results
=========

The steady stage of ppm_plus (branch tb-steady, merged) and the other runs were made on a bench
built from the merged bench with the rate adapter of b0ea3f1 (before) and on the sign-off bench of
this commit (after, ``signoff run signoff/dmp_top.toml -j 2 --only lock,design,bench``, 25 of 25
items). At its default seed ppm_plus fails before in the steady stage, where client 5 carries an
error block after 10,510 blocks, and passes after::

    59459.6 ns check failed: client 5 slot 65: error block while running, 10510 blocks delivered

The other eleven runs pass at their default seeds before and after, idle_insert included. Seeds 1
to 10 (``scripts/bench_seeds.py --seeds 10`` on a folder holding the three commands, before with
the same commands on the bench of b0ea3f1) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Failing seeds before
     - Failing seeds after
     - Stages that fail after
   * - ppm_plus
     - 1, 2, 3, 4, 8
     - 2, 4, 5, 6
     - 2 steady, 4 and 5 small, 6 threes_59
   * - ppm_minus
     - 3, 8, 9
     - 3, 8, 9
     - threes_30 and small, as before
   * - workload
     - none
     - none
     -

Seeds 1 and 3 fail before with losses of clients 5 and 6 in the steady stage and pass after, and
seed 8 fails before in threes_59 and passes after. Seed 2 raises UNDERFLOW_COUNT by one in the steady
stage before and after with no block missing at the scoreboard and no client restarted, which was
not traced. Seed 4 fails in the same cycle before and after. Seeds 5 (client 5 of one slot, small
stage) and 6 (client 1 of three slots, threes_59) fail after and passed before.

On the calendar of the steady stage run for 100 us in the long-run mode (scratch copy of the bench
with that calendar as a layout, 6 words of skew), client 5 lost blocks at 15 of 24 seeds at
+19.9 ppm and at 2 of 8 seeds at -19.9 ppm before, and at none with the greatest fill (the form
with the flag standing for a whole period, before the once-a-period delete was added). Client 6
(slots 0, 1 and 73 to 79) loses 30 to 39 blocks within its first 112 blocks at seeds 3, 6 and 20
before and after, a start-time loss that this change does not touch.

The long runs (``make bench-ppm-long PPM_JOBS=4``, 2 ms at seed 1) are listed below with R34's
figures, which are those of the rate adapter of b0ea3f1, and the withdrawn form with the least
fill in the backlog gate and the insert stop (``scripts/ppm_long.py --jobs 4`` on its sign-off
bench).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Run
     - R34, lost (losses), inserts and deletes
     - After, lost (losses), inserts and deletes
     - Least fill in the gates
     - Verdict after
   * - small_plus
     - 2,855 (12), 22 and 56
     - 2,855 (12), 22 and 56
     - not run
     - fail, unchanged
   * - small_minus
     - 2,611 (9), 49 and 19
     - 2,611 (9), 49 and 19
     - not run
     - fail, unchanged
   * - medium_plus
     - 0 (0), 1,278 and 1,468
     - 0 (0), 390 and 604
     - 0 (0), 390 and 604
     - pass
   * - medium_minus
     - 0 (0), 1,748 and 1,568
     - 0 (0), 669 and 522
     - 0 (0), 669 and 522
     - pass
   * - full_plus
     - 13,928 (54), 1,324 and 1,435
     - 17,367 (63), 1,154 and 1,263
     - 19,246 (69), 1,667 and 1,784
     - fail, worse
   * - full_minus
     - 10,505 (44), 1,210 and 862
     - 17,875 (62), 1,531 and 1,188
     - 13,275 (53), 1,793 and 1,461
     - fail, worse

The small runs use the held-lead rule only and give the same figures. The medium runs insert and
delete far fewer idles, with no loss. The full-load runs lose more blocks than R34 in both
directions, so the change makes the long runs at full load worse and does not keep R34's full-load
behaviour. Those losses were not traced in this run.

The rate adapter was timed alone before (an export of b0ea3f1) and after with
``make build/unit_timing/core_rate_adapter/timing.csv`` and ``make unit-paths`` (one thread each).
Two groups are added to the path groups for the new registers. The figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Figure
     - b0ea3f1
     - After
   * - WNS (write pool)
     - -633.6 ps
     - -574.3 ps
   * - Cells, flops
     - 107,268, 8,825
     - 109,082, 8,905
   * - Fill loop
     - +43.0 ps
     - +47.9 ps
   * - Fill to ``period_greatest``
     -
     - +232.7 ps
   * - Fill to ``greatest_fill``
     -
     - +214.6 ps
   * - Insert and delete flags to ``insert_ready``
     - +193.1 ps
     - +140.8 ps
   * - Placement decisions to the stage 2 registers
     - -17.8 ps
     - -71.6 ps
   * - Pool insertion, ``s2_valid`` to pool ``choices``
     - -505.8 ps
     - -460.2 ps
   * - Slot lookup to pool ``choices``
     - -565.9 ps
     - -519.0 ps

The fill loop's RTL is unchanged. The new registers take the fill register's output, so they add
load to it but no logic to the loop. The two new groups miss the +250 ps target by 17 and 35 ps.
The flags group now starts at ``greatest_fill`` and holds the added clear of the delete flag, and
it fell by 52 ps. The placement decisions hold no changed logic but fell by 54 ps, which is larger
than the spread of the area mapping that runs R29 and R30 saw. The write pool gained about 50 ps.

4 Filtered fill in the backlog gate and the insert stop
=======================================================

A further form was tried after the results above. It kept the count rule's own insert and delete on
the greatest fill and gave the backlog delete gate and the insert stop the fill sampled at the end
of the period again, as in R34. The idea was that the greatest fill, lying one read burst above the
sample, lets the backlog flag delete more and the insert stop hold back fewer inserts at full load
than R34 had tuned them for. Before any run through sign-off, a scratch
copy of the rate adapter (outside the repository) chose the gate's fill by a plusarg and counted,
for each client, the deletes made by the backlog flag, the cycles in which the insert stop kept an
eligible client from asking for an idle, and the greatest fill less the sample at each period's
end. The copy with the greatest fill in the gates gave the same lost blocks per client as the kept
form in full_plus and full_minus. In 300 us of each the backlog flag was never set in either form.
The 2 ms runs at seed 1 (the long-run mode as ``make bench-ppm-long`` runs it) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - full_plus, kept
     - full_plus, sample
     - full_minus, kept
     - full_minus, sample
   * - Cycles with the backlog flag set (of 2,510,363)
     - 1,496
     - 0
     - 158
     - 116
   * - Idles deleted by the backlog flag
     - 16
     - 0
     - 4
     - 2
   * - Cycles with the insert stop set
     - 2,402,030
     - 2,399,411
     - 2,406,767
     - 2,406,307
   * - Cycles in which the stop held the request of clients 2 and 3 (three and four slots)
     - 36,933 and 90,730
     - 5,580 and 1,968
     - 41,415 and 127,117
     - 5,502 and 2,377
   * - Lost blocks (losses)
     - 17,367 (63)
     - 17,711 (61)
     - 17,875 (62)
     - 15,426 (56)
   * - Of them clients 0 and 1 (one and two slots)
     - 6,600 and 10,618
     - 7,949 and 9,719
     - 6,087 and 11,631
     - 6,799 and 8,534
   * - Inserts and deletes
     - 1,154 and 1,263
     - 1,317 and 1,480
     - 1,531 and 1,188
     - 1,585 and 1,245

The trace does not bear the idea out. The backlog flag was set in less than 0.1 % of the cycles and
took at most 16 idles in 2 ms, against 1,188 to 1,480 deletes in all. The insert stop was set
in 96 % of the cycles in every run, and on the greatest fill it held back more requests, not fewer,
because a higher fill is below three quarters of the insert threshold less often. At full load the
greatest fill lay on average 0.3 to 3.8 blocks above the sample (the 51-slot client the most), not the
6 to 8 blocks of the steady stage, whose clients read their slots in one or two groups. More than
99 % of the lost blocks are those of the one- and two-slot clients, which neither gate reads. With the
sample in the gates full_minus lost 2,449 fewer blocks and full_plus 344 more, both still well above
R34. The last lines of the two runs with the sample in the gates were::

    LONG RUN layout mixed_full ppm 20.0 restart none us 2000.1 blocks 12506196 lost 17711 losses 61 underflow 61 inserted 1317 deleted 1480
    LONG RUN layout mixed_full ppm -20.0 restart none us 2000.1 blocks 12508711 lost 15426 losses 56 underflow 58 inserted 1585 deleted 1245

The form was therefore not kept, and no run through sign-off, seeds or unit timing was made for it.
The cause of the worse full-load runs lies outside the two gates and was not traced.

5 Open
======

- The long runs at full load lose more blocks than with R34's rule (17,367 against 13,928 at
  +20 ppm, 17,875 against 10,505 at -20 ppm), almost all of them blocks of the one- and two-slot
  clients. Neither the kept form, the least-fill gates nor the sampled fill in the gates (section 4)
  recover R34's figures, and the cause was not traced.
- ppm_plus fails at seeds 5 and 6, which passed before, and seed 2 raises UNDERFLOW_COUNT in the
  steady stage with no block lost at the scoreboard, before and after.
- The start-time loss of a count-rule client (client 6 of the steady calendar, the three-slot
  clients of ppm_minus at seeds 8 and 9) is unchanged.
- The placement decisions group moved from -17.8 to -71.6 ps without a change to its logic, and
  the two new groups miss the +250 ps target.
- Only seed 1 was run on the long runs. Coverage, mutants and the top's synthesis, layout and
  sign-off were not run.
