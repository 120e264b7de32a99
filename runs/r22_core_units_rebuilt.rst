==========================================
R22 top core units rebuilt and timed alone
==========================================

Four units of the top's core were rebuilt at the causes that run R21 read from their worst paths,
and each was timed again with the same gate (``make unit-timing``: the flow's synthesis of the unit
alone, OpenSTA at SS with 5% OCV and the setup uncertainty, ideal clocks, no wires, inputs at 70 ps
and outputs required 50 ps before the edge). The write pool's matching was left as it is, because
its replacement is not chosen (specification, sections 3.7, 11.4 and 11.5). The figures after are
from commit 78e249f's RTL, timed with ``make unit-timing CORE_UNITS="core_deskew_control
core_block_extractor core_rate_adapter back_place_window back_slot_lists core_ts_demux"``.

1 Changes
=========

- core_ts_demux. The eight-bit set-bit counts behind the chunk counts, ranks and Cm error counts
  are carry-save full-adder trees, each position's client is decoded once, and the block position
  modulo 33 is formed from the low bits of the difference when the count goes below zero.
- back_slot_lists. The slot counter keeps one-hot copies of its group and position, set a cycle
  before they are used, so both calendars are read through AND-OR trees. A client is marked
  changed when exactly one of the two tables gives it the slot, and the place pass loads its list
  pointer a cycle ahead (with an assertion that it equals the write pointer).
- core_deskew_control. The pacing correction and the lowest held prediction are formed a cycle
  ahead from registers, the lowest as a running minimum over the history, and rows are staged in
  two issue slots so that every stage moves on registered state. The cut can be up to five blocks
  smaller than the exact one in one cycle (specification, section 4.5).
- Block extractor and rate adapter. The extractor no longer packs its blocks. Its lock stage,
  captured at E4, feeds the rate adapter with the blocks in their arrival positions and the row
  relations that need no client state. The rate adapter's first placement stage applies only the
  client state (E5), and its second finds the slot and enters the pool at E6, one cycle earlier
  than before. The place window forms its results with and without a wrap side by side, the
  output calendar registers the last phase of the period for the table load and the fill sample,
  and the counts are adder trees. FRONT_LATENCY is 5 and LOCK_SETTLE 7. ``client_locked`` keeps
  its old timing against the rows, which keeps the lane reset latency of the interface
  specification.

2 Figures
=========

The units before (run R21) and after are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 14 16

   * - Unit
     - Cells before, after
     - Flops before, after
     - WNS before (ps)
     - WNS after (ps)
     - Verdict
   * - core_ts_demux
     - 8,357, 8,421
     - 1,320, 1,320
     - +234.5
     - +309.2
     - pass
   * - back_slot_lists
     - 11,487, 11,916
     - 2,137, 2,163
     - +210.8
     - +333.7
     - pass
   * - core_deskew_control
     - 13,008, 16,571
     - 2,357, 2,678
     - -464.4
     - +307.3
     - pass
   * - core_block_extractor
     - 7,009, 5,820
     - 1,323, 1,037
     - +244.2
     - +257.8
     - pass
   * - back_place_window
     - 518, 1,061
     - 41, 41
     - +284.5
     - +329.8
     - pass
   * - core_rate_adapter
     - 88,916, 91,645
     - 7,089, 7,205
     - -614.9
     - -613.8
     - fail (write pool)

Inside the rate adapter, the paths that do not run through the pool's matching were reported from
every input and register outside the pool to every output, register outside the pool and pool
entry register, with a query outside the repository on the netlist of commit 561c794. They are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Before (ps)
     - After (ps)
   * - placement decisions to ``s2_count``
     - -463.7
     - -63.3
   * - slot lookup to the pool entries (``choices``, ``valid``, ``position``)
     - -531.5, -488.4, -524.3
     - -567.5, -507.5, -488.8
   * - slot lookup to ``placed_count`` and ``flush``
     - -515.7, -400.9
     - -542.8, -417.0
   * - ``s2_count`` to the place window
     - -298.4
     - -53.7
   * - fill loop (``report_client`` to ``fill``)
     - -475.2
     - -213.1

The slot lookup into the pool is still about 1.3 ns of logic. The client select, the index add,
the 80-entry list read and the pool insertion take 200 to 400 ps each, and a different structure
is needed there, for example windows that keep list entries read ahead.

3 Bench
=======

Every top bench run passed on each unit change alone. With the placement change merged onto the
rebuilt pacing and the new clock_stop run, the clock_stop run failed at seed 1::

    [9186.0 ns] %Error: back_write_queue.sv:394: Assertion failed in
    dmp_top_tb.dut.u_rate_adapter.u_pool.unnamedblk31: block for read row 49 waits 5 cycles, over 4

The same run fails with the placement change alone and passes with the rebuilt pacing alone, so
the wait comes from the banks' fixed order in the pool (specification, section 12.3), met at a new
point because blocks now reach the pool a cycle earlier against the read calendar. With the pool
entered at E6 and the bank written in the grant cycle, a wait of five ends at E12, inside the
bound, so the pool's wait budget was raised to five cycles, with LEAD_MIN 7 and six payload sets
as review rows T1 and T2 require. The pacing still plans for four. Every top run then passes
(``signoff run signoff/dmp_top.toml --only lock,design,bench``, 24 of 24 items, 4.9993 blocks a
cycle in the workload run against 4.9994 before).

The coverage and mutant check was run on commit 561c794, before the wait budget changed: lines
99.39%, branches 98.62%, 26 of 30 mutants and 19 of 20 control mutants caught, with two proved
equivalent. Two new survivors are in the rate adapter: bit 1 of ``insert_client`` (no run flushes
a client while its inserted idle waits in the pool) and bit 3 of ``lock_age`` (no run catches a
client starting early after its lock).

4 Whole top
===========

The top of commit 0acff45 was synthesized by the flow into a folder of its own (ORFS ``synth`` with
``flow/dmp_top/config.mk``, 4 threads, 6 minutes), and timed with ``make top-timing-prewire
TOP_PREWIRE_NETLIST=build/dmp_top_s12/results/asap7/dmp_top/base/1_2_yosys.v``. It has 206,366 cells
with the eight partitions and five banks, 20,655 flops and 39,624 um2, of which about 23,180 um2 is
the top's own logic. Before placement core_clk misses by 600.9 ps (run R21: 781.8 ps), on the
write pool's grant to bank 4's write data, and hclk has +624.6 ps. The lane clocks show -89.3 ps,
as in run R21, on ``lane_rxdata`` into the partition model's pins with ideal clocks.

5 Not run
=========

Hold, gate-level simulation, the lockstep check of the synthesized top and the bench at seeds
other than the sign-off's were not run. The cycle model still has the front latency of 6 of the
former pipeline.
