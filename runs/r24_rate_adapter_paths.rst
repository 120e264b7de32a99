=============================================
R24 rate adapter paths outside the write pool
=============================================

The rate adapter's paths that do not run through the write pool's matching were re-pipelined at
their causes. The matching was left as it is, because the write scheduler is not chosen
(specification, section 3.7). Each figure below is the setup slack of the rate adapter synthesized
alone, from ``make unit-timing`` (the flow's synthesis, OpenSTA at SS with 5% OCV and the setup
uncertainty, ideal clocks, no wires, inputs at 70 ps and outputs required 50 ps before the edge).

The groups are read by ``make unit-paths``, a new target beside ``unit-timing``. It times the netlist
that ``unit-timing`` left, with the same libraries and constraints, and reports the worst path of
each group named in ``scripts/core_rate_adapter.paths``. A group is a start set and an end set of
register name prefixes or ports. The lookup groups start at every register and input outside the
pool, so no path that the pool's own registers launch, and with them no matching path, is in them.
The target stops on a missing netlist or on a set that matches nothing. Both were seen once::

    Error: unit_paths.tcl, 67 missing input build/unit_timing_missing/core_rate_adapter/results/asap7/core_rate_adapter/base/1_2_yosys.v
    make: *** [scripts/unit_timing.mk:111: unit-paths] Error 1

    Error: unit_paths.tcl, 147 path set 'placed_total[' matches nothing in core_rate_adapter
    make: *** [scripts/unit_timing.mk:111: unit-paths] Error 1

1 Changes
=========

- Fill loop. The fill plus the blocks placed, less each read count from 0 to 5 and floored at
  zero, is formed from registers, and the cycle's read count only selects one of the six. The
  loop of fill compare, read-count select and fill update stays in one cycle.
- Blocks placed. The count that the fill adds is the client's stage 2 count, registered when the
  blocks enter the pool, instead of a count of the blocks that passed the lead checks. A client
  with a late or far block is flushed in the next cycle, which clears its fill, so the two counts
  differ only where the fill is cleared. An assertion holds the stage 2 count to the blocks that
  enter the pool.
- Placement decisions. Each client's insert conditions (running, insert flag, last block placed a
  boundary, no delete) are registered from the client's next state, at the edge that captures the
  row (E4). The deskew backlog flag is applied after the blocks have taken their client's flags.
  The inserted idle is no longer added to its client's count in this stage. A flag marks the
  client that takes it, and an assertion checks that such a client has a kept block.
- Place window. Every base that a table load or a wrap can give is formed from registers, and the
  advance and the idle flag are added last, the carry of the low four bits selecting the high
  bits. The wrap compare is formed for both idle cases.
- Run permission. A client may run while the active table gives it slots. The table being loaded
  is not looked at, because a client whose slots change is flushed in the next cycle, before its
  blocks of this cycle enter the pool, and the load signal reached the permission through the
  buffer tree that feeds all eight place windows. The only other effect is that the count of
  blocks in the placement stage (``ra_queued``) includes such a client's blocks for that one
  cycle, which holds rows.

2 Figures
=========

The groups before (commit 436d5d5) and after (commit 88e22d0) are listed below, from
``make unit-timing CORE_UNITS=core_rate_adapter`` and ``make unit-paths``. The before netlist was
built into a folder of its own (``UNIT_WORK=build/unit_timing_before``) and read with the same
group file.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Group
     - Before (ps)
     - After (ps)
     - Worst path after
   * - Placement decisions to the stage 2 registers
     - -115.9
     - -45.3
     - ``insert_ready`` to ``s2_rank``
   * - Slot lookup to pool ``choices``
     - -582.8
     - -597.3
     - ``s2_select`` to ``u_pool.choices``
   * - Slot lookup to pool ``valid``
     - -524.4
     - -540.6
     - ``s2_select`` to ``u_pool.valid``
   * - Slot lookup to pool ``position``
     - -480.9
     - -507.3
     - place window ``room`` to ``u_pool.position``
   * - Slot lookup to ``placed_count``
     - -539.7
     - +423.9
     - ``s2_kept`` to ``placed_count``
   * - Slot lookup to ``flush``
     - -453.9
     - -491.5
     - ``s2_select`` to ``flush``
   * - Stage 2 counts to the place window
     - -56.2
     - +76.1
     - ``s2_idle`` to ``room_wrapped``
   * - Fill loop (``report_client`` to ``fill``)
     - -213.7
     - +50.1
     - ``report_client`` to ``fill``
   * - Pool insertion, ``s2_valid`` to pool ``valid``
     - -332.9
     - -348.8
     - pool insertion
   * - Pool insertion, ``s2_valid`` to pool ``choices``
     - -494.2
     - -480.6
     - pool insertion
   * - Pool insertion, ``s2_valid`` to pool ``position``
     - -231.5
     - -225.5
     - pool insertion
   * - Block buffer lookup (``look_used``) to pool ``choices``
     - +40.4
     - +57.5
     - pool insertion

The group figures of R22 were taken with a query outside the repository on an older netlist and
differ from the before column by 3 to 37 ps. The decisions row now covers every stage 2
register, where R22 gave ``s2_count`` alone (-63.3 ps). The units were timed at the end with
``make unit-timing CORE_UNITS="core_rate_adapter back_place_window back_slot_lists" JOBS=4``
(4 minutes 34 seconds), with the results below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells before, after
     - Flops before, after
     - WNS before (ps)
     - WNS after (ps)
   * - core_rate_adapter
     - 98,331, 100,015
     - 7,733, 7,772
     - -641.1
     - -656.9
   * - back_place_window
     - 1,061, 1,262
     - 41, 41
     - +329.8 (R22)
     - +363.4
   * - back_slot_lists
     - 11,916, 11,916
     - 2,163, 2,163
     - +333.7 (R22)
     - +333.7

The rate adapter's standard-cell area went from 10,910 to 11,121 um2. Its worst path is still
the pool's matching, now from ``u_pool.urgent`` to the bank
write data. The matching's RTL is unchanged, and its 15.8 ps loss comes from the area mapping of
the whole unit, which changes with any change of the RTL.

3 Paths that stay
=================

No group except the blocks placed reaches +250 ps. The fill loop and the place window now have
positive slack, 200 and 174 ps short of the rule, and the placement decisions miss by 45 ps. Their
logic is mapped for area (the top's ABC area script, which is also the unit's), and in the rate
adapter it comes out as long serial chains, for example the priority over the eight blocks that
picks the insert. As a check outside the flow's settings, the same RTL was synthesized with
``ABC_AREA=0``. The decisions then show +82.2 ps, the place window -96.0 ps and the fill loop
-50.8 ps, so neither mapping gives these groups +250 ps. The insert choice (the candidates, the
first of them in stream order, and the ranks after it) is the longest of the decisions. Moving it
to E4 would need the block extractor's unregistered row relations, and that unit passes with 8 ps
to spare.

The slot lookup into the pool was not rebuilt. The pool's own insertion, from its registered item
flags (``s2_valid``) to its entries, misses by 225 to 481 ps with no lookup ahead of it, and by the
same amount when mapped for delay (-190.8 to -393.0 ps). Its figure from the block buffer's
``look_used`` input, which arrives at 70 ps, is +57.5 ps. A lookup of no delay would therefore
still leave these groups failing, and the insertion belongs to the write scheduler whose form is
open. The read-ahead window that R22 proposed keeps the next list entries of each client in
registers, so its refill is a read of nine list entries for each of the eight clients, 72 reads
of the 80-entry list a cycle against the nine of the present lookup. The lookup to ``flush``
passes through the late and far checks alone and does not meet the pool. Lead grows with rank,
so the late check needs only the entry at a client's pointer, but the far check needs the entry
of its last block in the row, whose index is the pointer plus the count and cannot be registered
before E5 without the window.

4 Bench
=======

Every top bench run passed after each change (``signoff run signoff/dmp_top.toml -j 4 --only
lock,design,bench``, 25 of 25 items, 4.9993 blocks a cycle in the workload run, as before), in the
folders ra_fill_window, ra_stage1, ra_stage1b, ra_flags and ra_can_run under build/signoff. The
new assertions did not fire. The coverage and mutant check was run on commit 88e22d0
(``signoff run signoff/dmp_top.toml -j 4 --only lock,design,bench,coverage,mutants``, 15 minutes).
It passed with these lines::

    PASS  mutants      2 of 2 items passed, 898 s
    survivor 7 (all): rtl/lane/lane_elastic_buffer.sv:58: 'code[bit_index+1] ^ gray[bit_index]' stuck at 1
    survivor 96 (control): rtl/core/back_place_window.sv:87: 'base[7:4] != 4'd0' stuck at 1
    survivor 104 (control): rtl/core/core_rate_adapter.sv:180: u_rate_adapter.lock_age[15] inverted

That is 29 of 30 mutants and 18 of 20 control mutants, with two more proved equivalent, against 29
of 30 and 19 of 20 at commit 778fd8a. Coverage is 99.5% of lines and 99.2% of branches. The
elastic-buffer and lock-age survivors are the known ones (specification, section 12.3). Mutant 96
is new and sits in the new place window code. It saturates client 7's room to 15 after a table
load without a wrap, which differs only for a client that runs on across a table load with fewer
than 16 list entries left. No run of the bench shows it, and the bench was not changed.

5 Not run
=========

The top was not synthesized and no flow stage of the top or the partition was run, so the top's
figure before placement is still that of run R22. Hold, gate-level simulation and the bench at
seeds other than the sign-off's were not run.
