==============================================
R29 held-lead rule in the rate adapter, timed
==============================================

The held-lead rule of the specification (sections 4.4 and 11.6) was built into the rate adapter for
its clients of one or two slots, and the rate adapter was synthesized and timed alone after each
step with ``make unit-timing CORE_UNITS=core_rate_adapter`` and ``make unit-paths`` (the flow's
synthesis, OpenSTA at SS with 5% OCV and the setup uncertainty, ideal clocks, no wires). The before
column is the rate adapter of commit bc272d8, built from an export of that commit into a folder of
its own, with the same group file less the new groups.

1 First build and its misses
============================

The first form (commit b111e52) formed each client's lead, the held values and the centred slot in
one cycle each from registers. It passed every bench run at the default seed, but its new paths
missed badly and it lengthened the placement decisions::

    unit_paths: decisions                 -134.5 ps  u_slot_lists.active_size[19] -> s2_rank[14]
    unit_paths: held_leads                -460.4 ps  s2_select[14] -> lead_move[59]
    unit_paths: held_values               -546.1 ps  decay_count[0] -> held_greatest[26]
    unit_paths: held_centre               -489.8 ps  observing[1] -> centre_visit[3]

Each path was cut at its cause. The choice of rule, the backlog's running mask and the hold of an
observed client's blocks are registered, so the decisions again start from flops. A row's leads are
noted in one stage (the head's lead without the read phase, its steps and the counts of the row) and
formed in the next, with the move counted on six bits. The held values add an addend formed a cycle
ahead (the move, the centring shift or the decay), so each takes one add and a select, and the adds
and compares are written in halves and three-bit groups. One centring unit serves the lowest
numbered observed client over four cycles, and the restart waits for seven cycles without a block
of that client in stage 2, so that the values it was formed from still hold.

2 Figures
=========

The groups of the rate adapter before and after are listed below. The last column is commit 059ab9f.

.. list-table::
   :header-rows: 1
   :widths: 42 18 18 22

   * - Group
     - Before (ps)
     - First build (ps)
     - After (ps)
   * - Fill loop (``report_client`` to ``fill``)
     - +50.1
     - +34.6
     - +22.1
   * - Placement decisions to the stage 2 registers
     - -45.3
     - -134.5
     - -6.5
   * - Stage 2 counts to the place window
     - +76.1
     - +78.2
     - +84.7
   * - Slot lookup to pool ``choices``
     - -597.3
     - -601.5
     - -571.5
   * - Row leads and moves (``lead_``)
     -
     - -460.4
     - +192.5
   * - Held values (``held_``)
     -
     - -546.1
     - +153.8
   * - Centred slot (``centre_``)
     -
     - -489.8
     - +372.5
   * - Restart (``repoint``)
     -
     - +162.4
     - +467.9
   * - Insert and delete flags to ``insert_ready``
     - +282.0
     - +243.9
     - +236.3

The fill loop's logic (the read count, the select of the fill less each read count and the fill
register) is the same RTL before and after, and the rule adds nothing to it: ``placed_count``, whose
input now also holds an observed client's blocks out of the fill, is a register at the loop's
adder. Its figure moved between +22.1 and +59.3 ps over the six syntheses of this work, the same
gates mapped in different orders by the area script, so the change of the last column is the
mapping and not the rule. The fill loop stays 190 to 230 ps short of +250 ps, as in R24, and the held
values, a one-cycle loop of a nine-bit compare and add, are 96 ps short.

The flags group also holds the count rule's compare of the filtered fill, which now passes a select
of the rule on its way to ``insert_ready``. Registering the held flags (16 flops) was tried after
commit 059ab9f and gave +239.0 ps, inside the spread of the mapping: in that synthesis the block
buffer lookup into the pool (``used_choices``, a path the rule does not touch) moved from +69.4 to
+11.0 ps and the fill loop from +22.1 to +16.0 ps. It was not kept.

The units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells before, after
     - Flops before, after
     - WNS before (ps)
     - WNS after (ps)
   * - core_rate_adapter
     - 100,015, 108,251
     - 7,772, 8,800
     - -656.9
     - -645.8
   * - back_place_window
     - 1,262, 1,279
     - 41, 41
     - +363.4
     - +378.8
   * - back_slot_lists
     - 11,916, 12,255
     - 2,163, 2,227
     - +333.7
     - +323.4

The rate adapter's standard-cell area went from 11,120.5 to 12,101.6 um2 (+981 um2), most of it the
held values, the noted leads and the observation counters of eight clients. Its worst path is
still the pool's matching.

3 Bench
=======

Every top bench run passed at its default seed after each step (``make bench-top``). The seeds
before and after are in the specification, section 12.3. The coverage and mutant check of commit
059ab9f is listed there as well: 99.6% of lines and 99.3% of branches, 29 of 30 mutants and 18 of
20 control mutants, with mutant 28 in client 3's held-lead compare surviving because no run gives
client 3 one or two slots. The two bench changes tried against it are described there.

4 Not run
=========

The top was not synthesized again, so its cell count and the outline derived from its own logic
(specification, section 6.6) were not measured with the rule. Counted from the rate adapter alone,
the top's own logic grows from 23,634 to about 24,615 um2 and Q from 197.64 to about 201.5 um
(estimate). No run was placed or routed.
