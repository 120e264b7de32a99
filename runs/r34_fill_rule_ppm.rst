===========================================================
R34 fill rule at +/-20 ppm: held rows at full load (partial)
===========================================================

The long runs of the top bench (``make bench-ppm-long``, 2 ms each at seed 1, 100 ns of skew, the
planned thresholds of the interface specification, section 6.6) lost blocks in four of their six
layouts on the RTL of commit a66a609. This record gives the causes found in traces of those runs,
the mend of one of them and what remains.

1 Causes
========

The rate adapter and the deskew control were traced in scratch copies outside the repository (the
lead of every placed block, the fills, held values, inserts, deletes and losses of each client, and
the deskew's ready, held and issued rows every 1,024 cycles). The losses of the first 1 ms of
full_plus, full_minus and small_plus are classified below. No block found the write pool full.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Kind
     - full_plus
     - full_minus
     - small_plus
     - Rule and phase
   * - Late, one or two slots
     - 18
     - 20
     - 0
     - Held lead, full load, while larger clients insert
   * - Far, one or two slots
     - 15
     - 16
     - 0
     - Held lead, after another client's restart
   * - Far, three to six slots
     - 12
     - 13
     - 0
     - Count rule, after another client's restart
   * - Late after two deletes in a row
     - 0
     - 0
     - 3
     - Held lead, two-slot clients
   * - Late below a decayed least lead
     - 0
     - 0
     - 1
     - Held lead, one-slot client

At full load the deskew held rows throughout. In every 1,024 cycles of full_plus from cycle 11,264
on, no lane ran short of a ready row (``notready=0``), 350 cycles held a ready row for the pacing
and 673 rows carried 5,120 blocks, five a cycle::

    DSK 122880 held=353 notready=0 issue=671 blocks=5100 room=30 bl=0
    DSK 126976 held=341 notready=0 issue=683 blocks=5186 room=1 bl=0
    DSK 129024 held=297 notready=52 issue=675 blocks=5131 room=1 bl=0

The held rows were below the DSK backlog threshold, so the backlog flag never rose. The clients of
three or more slots started at about their insert threshold of 2n and inserted whenever their
filtered fill was below it, 20 to 30 idles in 5,000 cycles. With the banks writing as fast as the
output reads, each such idle holds one more block in the deskew RAM and delays the blocks of every
other client by a fifth of a cycle. The lead of the one-slot client fell from a held least of 11 to
6 cycles and its block was late::

    RTLOSS 125773 c=0 n=1 rule=1 kind=late  fill=0 ff=1 hl=11 hg=46 lead_now 6..35 bl=0

While a client restarts its slots need no writes, so the held rows drain into the other clients
(683 rows and 5,186 blocks in the next 1,024 cycles above). Their leads rose by 15 to 20 cycles
within 2,000 cycles, and clients of 1, 2, 3, 4 and 6 slots lost blocks as far, in clusters. At
-20 ppm the same happened, led by the 51-slot client, whose fill stayed near 100 of its threshold of
102 while it inserted every 50 to 100 cycles.

In the small layout at +20 ppm, two-slot clients deleted two idles in consecutive cycles before the
held values took the first delete, which moved the lead by a whole visit, and a one-slot client was
late at a lead of 6 while its held least had decayed to 15. The lead of a one-slot client spans 36
to 39 cycles within 8,192 cycles and shifts as a whole by 5 to 7 cycles every few hundred thousand
cycles.

2 Change
========

The deskew control sets an insert stop (``dsk_insert_stop``) while the backlog flag is set and once
every lane has had a row ready for 32 cycles in a row, which happens only while rows are held. While
the stop is set a client of three or more slots inserts only below three quarters of its insert
threshold, and otherwise it asks for no idle room. The backlog flag and its deletes are unchanged.

Other forms were built and run on the long runs, and none was kept:

- The held-lead rule kept its values over two windows of 8,192 cycles instead of the decay, made
  one move at a time (a delete clears the next row's delete flag, and the rule waits four cycles
  after a move), and moved only if the other extreme of the window in progress stayed inside the
  lead window. Its one- and two-slot clients at full load restarted far less, but small_minus lost
  one loss and 241 blocks more than before (table in section 3). Pairs of insert and delete
  remain where the span is 37 to 39 cycles, and a span above 40 cycles with a 16-cycle step cannot
  be held.
- With the two-window rule, the insert stop was first also used as the backlog flag. The deletes
  it started took the three- and five-slot clients down to late blocks (394 losses in 1 ms of
  full_plus), because the held rows did not drain. With no insert at all under the stop, full_plus
  lost 1,089 blocks but in 315 losses of those clients. A stop that allowed inserts below half the
  insert threshold failed the write pool's wait assertion in full_plus at 1.54 ms::

    %Error: back_write_queue.sv:394: Assertion failed in dmp_top_tb.dut.u_rate_adapter.u_pool:
    block for read row 37 waits 6 cycles, over 5

3 Results
=========

The long runs before (commit a66a609, the logs of ``make bench-ppm-long PPM_JOBS=3``) and after
(this commit, sign-off bench build/signoff/rate2_v8, ``scripts/ppm_long.py --jobs 3``, 2 ms at seed
1) are listed below, with the two forms that were withdrawn.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Run
     - Before, lost (losses)
     - After, lost (losses)
     - Two windows and stop at 3/4 (51c8a4e)
     - Two windows, no insert under the stop
     - Before and after, inserts and deletes
   * - small_plus
     - 2,855 (12)
     - 2,855 (12)
     - 2,432 (11)
     - 2,432 (11)
     - 22 and 56, unchanged
   * - small_minus
     - 2,611 (9)
     - 2,611 (9)
     - 2,852 (10)
     - 2,852 (10)
     - 49 and 19, unchanged
   * - medium_plus
     - 0 (0)
     - 0 (0)
     - not run
     - 0 (0)
     - 1,278 and 1,468, unchanged
   * - medium_minus
     - 0 (0)
     - 0 (0)
     - not run
     - not run
     - 1,748 and 1,568, unchanged
   * - full_plus
     - 18,664 (159)
     - 13,928 (54)
     - 12,783 (56)
     - 1,089 (315)
     - 2,871 and 3,539 before, 1,324 and 1,435 after
   * - full_minus
     - 21,650 (94)
     - 10,505 (44)
     - 21,786 (57)
     - 2,440 (183)
     - 3,219 and 2,806 before, 1,210 and 862 after

The small and medium runs give the same figures before and after, because the stop is never set
below full load. The ppm seeds and the unit timing are given below.

The ppm runs of the sign-off bench at seeds 1 to 30 (``scripts/bench_seeds.py --seeds 30 --jobs 3``
on a folder holding only their two commands) are listed below. The before column is that of run
R30, on the same rate adapter as commit a66a609, and was not run again here.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 14 26

   * - Run
     - Before
     - Failing seeds before
     - After
     - Failing seeds after
   * - ppm_plus
     - 16 of 30
     - 2, 4, 5, 6, 7, 8, 11, 12, 15, 22, 23, 24, 27, 28
     - 24 of 30
     - 4, 8, 12, 16, 24, 29
   * - ppm_minus
     - 24 of 30
     - 3, 8, 9, 21, 25, 28
     - 24 of 30
     - 3, 8, 9, 21, 25, 28

Seed 16 of ppm_plus passed before. Its full-load stage passes after, and its small stage loses a
block of its two-slot client 1, whose start falls at another phase once the first stage ends at
another cycle::

    36524.4 ns check failed: client 1 slot 17: error block while running, 6378 blocks delivered

The rate adapter was timed alone before and after with
``make build/unit_timing/core_rate_adapter/timing.csv`` and ``make unit-paths``. The groups that
hold the changed logic are the placement decisions (the insert choice takes the stop and the
registered low-fill flag) and the insert flags. The figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Figure
     - a66a609
     - After
   * - WNS (write pool)
     - -608.6 ps
     - -633.6 ps
   * - Cells, flops
     - 109,828, 8,817
     - 107,268, 8,825
   * - Placement decisions to the stage 2 registers
     - -78.0 ps
     - -17.8 ps
   * - Insert and delete flags to ``insert_ready``
     - +182.2 ps
     - +193.1 ps
   * - Fill loop
     - +40.4 ps
     - +43.0 ps
   * - Held values
     - +190.7 ps
     - +155.9 ps

The held values, the fill loop and the write pool hold no changed logic, so their moves are the
area mapping of the whole unit, as in runs R29 and R30. No group that met +250 ps before misses it
after, and the groups that missed it before (among them all four above) still miss it. The deskew
control with its run counter, timed alone the same way
(``make build/unit_timing/core_deskew_control/timing.csv``), gives +294.7 ps in 12 levels. It was
not timed before the change in this record.

The other twelve runs of the bench pass at their default seeds (``signoff run signoff/dmp_top.toml
-j 3 --only lock,design,bench``, 25 of 25 items).

The whole bench was then run at seeds 1 to 30 on the merged RTL (``scripts/bench_seeds.py
--seeds 30 --jobs 6``, 360 runs). Besides the ppm figures above, cal_switch passes at all 30 seeds,
where it failed at 2, 7, 13, 14, 16, 21, 27 and 28 on commit a66a609, and idle_insert at all 30
(seed 6 failed before). workload still fails at seed 11. The cal_switch failures had been traced on
a66a609 with a monitor bound into a copy of the bench outside the repository. At each of those
seeds the first apply of the client removal (one CTRL write of 0x7, about 20.9 us into the run)
flushed the removed client alone, and clients whose TS and slot sets had not changed were then
flushed by the far check 90 to 670 ns later (at seed 2, clients 3, 4 and 5 at 21,082.0, 21,105.2
and 21,115.6 ns, UNDERFLOW_COUNT 3). The rows held for the idles inserted under the count rule
had grown by about one every 400 ns (19 between 12.4 and 20.9 us at seed 2). Once the removed
client was held by the apply, the pacing no longer counted its blocks and issued the held rows
faster than the line gave them, 46 to 49 rows in 64 cycles against 42, so the fill of the other
clients rose (client 3 of 20 slots from 40 blocks to 76) and their leads passed 63 cycles. The
insert stop keeps those rows from building up, which is consistent with the seeds now passing, but
the kept form was not traced at these seeds.

4 Open
======

- The small layouts are not mended. Their losses are those of the held-lead rule: two deletes in
  consecutive cycles by a two-slot client, and a one-slot client's held least decayed above its true
  least. The two-window form removed these but lost as many blocks to spans of 37 to 40 cycles,
  which leave no margin for a 16-cycle step in the 56-cycle window. Its one- and two-slot clients
  at full load, with no insert under the stop, did not restart at +20 ppm.
- At full load the clients of one and two slots still restart (27 and 17 times in full_plus, 25 and
  11 in full_minus, against 41 and 21, 34 and 31 before), the four-slot client 7 times in each and a restart still lets held rows drain
  into the other clients. The held rows at +20 ppm and full load below the DSK backlog threshold
  have no delete that keeps them small.
- The start of a count-rule client at 32 to 47 cycles of lead (the three-slot losses of ppm_minus)
  is unchanged.
- No trace was made of the kept form. Coverage and mutants were not run. The stop was not run at
  seeds other than 1 on the long runs, and a form close to it (inserts below half the threshold)
  failed the pool wait assertion once, so that assertion is a risk of the kept form too.
