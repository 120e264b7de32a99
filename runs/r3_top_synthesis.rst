========================================
R3 dmp_top synthesis with the write pool
========================================

The top was synthesized again from commit 2d8bcb5, which has the write pool with maximal matching
and the restructured block buffer, slot lists and placement windows, in a rehearsal of the CI run
on a clean clone (``bash .ci/run``, 72 minutes in all, of which the top synthesis took about 55).

1 What the tools said
=====================

Synthesis reported 241,735 cells, 22,152 flops and 44,094 um2 including the partitions; 46,902 of
the cells are buffers and inverters. The scan swap replaced 22,150 flops. ``signoff --early`` on the
netlist passed its exceptions, sdc and constrained checks (46,972 timed endpoints, 13 exceptions,
every crossing bounded at 0.8 ns).

2 Diagnosis
===========

The back half's block buffer, slot lists and placement windows fell to about a third of their
generic gate count, but the write pool's maximal matching grew by more than that, so the top is
larger than in run R2 (218,874 cells). The pool keeps an age matrix, eligibility bits and a
five-step chained selection over 32 entries; it is also about 52 generic gate levels deep, so it
would not close at 0.8 ns as written.

3 State
=======

The top is about six times its limit of 40,000 cells and has not been placed. No timing beyond the
early checks exists for it.
