==========================================================
R30 fill rule at +/-20 ppm: backlog delete and observation
==========================================================

The rate adapter lost blocks at +20 and -20 ppm with 100 ns of skew at the planned thresholds of
the interface specification (section 6.6). The runs ppm_plus (seed 4) and ppm_minus (seed 8) of the
top bench reproduce the losses in two stages each: seven three-slot clients with one client of 59
slots (threes_59) or 30 slots (threes_30), then eight clients of one or two slots (small). This
record covers the part of the losses that was mended and the part that remains.

1 Causes
========

At full load and +20 ppm the deskew backlog flag deleted an idle of every running client of three
or more slots, whatever its fill, and every idle of a run of idles. With all 80 slots in use the
banks write as many blocks as the output reads, so the sum of the fills is fixed. A delete from one
client only moves fill to the others, and an insert holds a row and adds to the backlog. The
59-slot client, which starts at about its insert threshold of 2n, inserted idles that built the
backlog, and the flag then took its idles until it ran empty::

    client 7 (59 slots) error block at 27,711.6 ns after 110,504 blocks, 31 blocks lost,
    UNDERFLOW_COUNT +1, 179 idles inserted and 171 deleted

The clients of one or two slots observed their lead for 1,500 cycles before the centred start,
about one frame, which does not show the whole sawtooth of a one-slot client. Scratch runs of the
RTL with no insert or delete gave one-slot leads spanning 36 to 39 cycles over 30,000 cycles,
against the 57 cycles of the window less the 16-cycle step.

A three-slot client under the count rule lost 12 blocks 26 blocks after its start in threes_30 at
-20 ppm. That cause was not found (section 4).

2 Changes
=========

- The backlog flag deletes an idle of a client of three or more slots only while its filtered fill
  is not below its insert threshold, and at most one for each client in a calendar period.
- While the flag is set no idle is inserted for a client of three or more slots.
- OBSERVE_CYCLES is 4,000 cycles instead of 1,500.

Two further changes were built and withdrawn. A start that placed every client's first block 27
to 42 cycles ahead, centred on LEAD_CENTRE, instead of 32 to 47 cycles, put large clients below
the planned insert threshold of 2n at full load, and threes_59 then lost 236 blocks (10,107 with
the backlog delete gated at the middle of the two thresholds). Scratch runs outside the
repository had shown it mending seven three-slot clients and one of 30 at -20 ppm (11 of 12 seeds
before, 12 of 12 after) and, with an insert threshold of (3n + 4) / 2, four of six full-load
seeds. With the backlog delete gated at the middle of the thresholds, the slots of every client of
ppm_plus carried error blocks in the same cycle (23,078 ns), which was not traced.

3 Results
=========

The stages of the two runs on the RTL of commit 9bc1d66 (the tb-ppm bench built outside sign-off
with the same sources and flags) and on the mended RTL (sign-off bench) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run and stage
     - Blocks lost, 9bc1d66
     - Blocks lost, mended
     - UNDERFLOW_COUNT rise, mended
   * - ppm_plus seed 4, threes_59
     - 31
     - 0
     - 0
   * - ppm_plus seed 4, small
     - 259
     - 211
     - 1
   * - ppm_minus seed 8, threes_30
     - 12
     - 12
     - 1
   * - ppm_minus seed 8, small
     - 98
     - 0
     - 0

Both runs therefore still fail. The other twelve runs of the bench pass. The seeds are in
section 5.

The rate adapter was timed alone before and after with
``make build/unit_timing/core_rate_adapter/timing.csv`` and ``make unit-paths``. The figures are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 9bc1d66
     - Mended
   * - WNS (write pool)
     - -645.8 ps
     - -580.4 ps
   * - Cells, flops
     - 108,251, 8,800
     - 109,158, 8,817
   * - Placement decisions to the stage 2 registers
     - -6.5 ps
     - -21.3 ps
   * - Stage 2 counts to the place window
     - +84.7 ps
     - +53.1 ps
   * - Fill loop
     - +22.1 ps
     - +45.7 ps
   * - Held values
     - +153.8 ps
     - +131.1 ps
   * - Centred slot
     - +372.5 ps
     - +349.6 ps
   * - Insert and delete flags
     - +236.3 ps
     - +256.7 ps
   * - Pool insertion, ``s2_valid`` to pool ``valid``
     - -328.9 ps
     - -369.4 ps
   * - Block buffer lookup to pool ``choices``
     - +69.4 ps
     - +48.5 ps

The decisions group gave -21.3 ps also in a synthesis without the insert gate, and the place
window, held values, pool insertion and lookup groups contain no changed logic, so those moves are
the area mapping of the whole unit, which R29 found to move a group by tens of picoseconds between
syntheses of the same logic.

4 Open
======

- The one-slot clients of ppm_plus seed 4 still lose blocks. The centred start and the held lead
  leave no margin for a sawtooth of 39 cycles with a step of 16.
- The three-slot loss of ppm_minus seed 8 is unchanged, in the same cycle as on 9bc1d66.
- No restart case (apply, realignment, lane reset) of clients of 8 and 23 slots was shown failing.
  Scratch runs of eight clients from 6 to 23 slots at -20 ppm with three lane resets lost no block
  before or after.
- The full-load case is not mended beyond the default seed. threes_59 still fails at 12 of 30
  seeds (section 5). A ppm_long run of threes_59 at +20 ppm for 1 ms (seed 4) lost 5,495 blocks
  with UNDERFLOW_COUNT +1,612. Its three-slot clients 0 and 1 restarted 953 and 577 times and gave
  5,600 and 3,859 idles to deletes, so the gate at the insert threshold still lets the backlog
  flag take a small client down to where its swing underflows. No 2 ms run was made.
- Sign-off's coverage and mutant checks (``--only lock,design,bench,coverage,mutants``) could not
  run, because ppm_plus fails with no mutant on. They are errors, not passes.

5 Seeds
=======

``make bench-seeds-top JOBS=3`` stops after its sign-off step, which fails on the two ppm runs,
so its seed step was run by hand with the same arguments
(``scripts/bench_seeds.py --bench build/signoff/bench_seeds_top/bench --seeds 30 --jobs 3``). The
passing seeds of each run on the mended RTL are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Seeds passing
     - Failing seeds
   * - ppm_plus
     - 16 of 30
     - 2, 4, 5, 6, 7, 8, 11, 12, 15, 22, 23, 24, 27, 28
   * - ppm_minus
     - 24 of 30
     - 3, 8, 9, 21, 25, 28
   * - workload
     - 29 of 30
     - 11
   * - idle_insert
     - 29 of 30
     - 6
   * - The other ten runs
     - 30 of 30
     -

The two ppm runs were also run at seeds 1 to 30 on the RTL of commit 9bc1d66, with the tb-ppm bench
built outside sign-off. The seeds at which a stage lost a block or raised UNDERFLOW_COUNT are
counted below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run and stage
     - 9bc1d66
     - Mended
   * - ppm_plus, whole run passing
     - 11 of 30
     - 16 of 30
   * - ppm_plus, threes_59 failing
     - 14 of 30
     - 12 of 30
   * - ppm_plus, small failing
     - 9 of 30
     - 3 of 30
   * - ppm_minus, whole run passing
     - 20 of 30
     - 24 of 30
   * - ppm_minus, threes_30 failing
     - 4 of 30
     - 4 of 30
   * - ppm_minus, small failing
     - 9 of 30
     - 3 of 30 workload seed 11 and idle_insert seed 6 are the
failures of section 12.3 of the specification, unchanged.
