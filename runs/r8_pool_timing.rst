==========================================
R8 dmp_top write-pool timing without wires
==========================================

The top of commit 394b1bb was synthesized with the project flow (``synth`` of
``flow/dmp_top/config.mk``, 4 threads, about 11 minutes) and its netlist was timed with OpenSTA at
the slow corner with ideal clocks and no wires. The Liberty files were the SS views of the three
threshold voltages, the register file's view and the partition's slow view, and the constraints
were ``constraints/dmp_top.sdc`` in func mode before the clock tree. The same was done for one
variant of the write pool, and the write pool was also synthesized alone to judge two more. No
change was kept.

1 Baseline
==========

The synthesis gave 196,846 cells and 38,339 um2. core_clk misses by 804.3 ps and hclk by 245.9 ps
(``ahb_hreadyout``, as in run R7). The worst path is the one that run R7 found after placement::

    Startpoint: u_rate_adapter.u_pool.choices[6]$_DFF_P_
    Endpoint: u_block_buffer.g_bank[4].u_ram.u_macro
                  1530.3   data arrival time
                   726.0   data required time
                  -804.3   slack (VIOLATED)

Along this path the priority compare and the grant of bank 0 end at about 450 ps, each of banks 1
to 4 adds about 170 ps, and the write source select and the 45-way payload select take the last
390 ps. The worst core_clk endpoints of each kind are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - Endpoints
     - WNS (ps)
     - Failing
     - Worst path
   * - Bank write pins
     - -804.3
     - 350
     - pool grant to bank write data
   * - Write pool flops
     - -755.6
     - 1,020
     - ``valid`` to ``choices``, through the grants
   * - Block buffer flops
     - -750.0
     - 200
     - pool grant to ``alloc_header``
   * - Other rate adapter flops
     - -724.0
     - 590
     - placement, ``item_client`` to ``placed_count``
   * - Other core flops
     - -720.1
     - 1,427
     - deskew pacing, ``pace_history`` to ``pace_queue``

Run R7 placed the same path, without setup repair, at 2.99 ns, about twice the figure here.

2 Changes judged
================

2.1 Grant registered, bank write one cycle later
------------------------------------------------

The bank enable, address, position and payload index were registered at the grant, and the payload
select and the bank write moved to the next cycle, with the payload held six cycles instead of five.
The eligibility update still used the grant of the same cycle, so the matching was unchanged. The
results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Commit 394b1bb
     - Grant registered
   * - Top cells, area (flow synthesis)
     - 196,846, 38,339 um2
     - 200,876, 38,843 um2
   * - Write pool generic cells, flops (Yosys ``synth``)
     - 58,822, 3,999
     - 57,693, 4,673
   * - core_clk WNS, without wires
     - -804.3 ps
     - -726.6 ps
   * - Bank write pins
     - -804.3 ps
     - +213.0 ps
   * - Write pool flops
     - -755.6 ps
     - -726.6 ps (``choices[45]`` to ``choices[64]``)

The write path to the banks closes, but the pool's own loop does not move. The bank write is then
captured at E(9 + w), so the 12-cycle bound allows a pool wait of three cycles. The bench was run
with the pool's wait budget cut to three cycles (``WRITE_BOUND`` of 11 in the rate adapter, which
also takes LEAD_MIN to 5) to see whether the pool can keep every block within it. It cannot.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - PACE_LIMIT
     - Bench at seed 1
   * - 15
     - workload, ppm_plus, ppm_minus and reset_lane fail on the wait assertion (a wait of 4)
   * - 12
     - 9 of 10 runs fail, six on the wait assertion and three on error blocks while running
   * - 10
     - 9 of 10 runs fail on error blocks while running, and in ppm_plus and ppm_minus the clients
       never run

The cycle model agrees. Its ``delayed`` order, which grants every block one cycle later, gives a
worst wait of 6 cycles against its budget of 5, 6 blocks over the bound and 539 underflows.

2.2 Priority taken from the previous cycle
------------------------------------------

The order bits of the 276 entry pairs were registered from the previous cycle's ``urgent``,
``choices`` and age, so the priority compare leaves the loop. In the cycle model (``stale`` order)
this gives the same worst wait of 5 cycles as the RTL's order, with no block over the bound. The
pool alone, with this change and the grant registered, was synthesized by Yosys with ABC for area at
800 ps and timed with OpenSTA at 0.8 ns, inputs at 70 ps and the bank outputs required 50 ps before
the edge. It was timed only, not simulated. Its loop stayed at about -600 ps, because the compare is
short next to the grants.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Write pool alone
     - Bank outputs (ps)
     - Pool flops (ps)
   * - Commit 394b1bb
     - -571
     - -536
   * - Grant registered
     - +284
     - -578
   * - Grant registered, priority from the previous cycle
     - +276
     - -600

2.3 Banks choosing in parallel
------------------------------

When every open bank offers at once to its first free block and a block offered by several banks
takes the lowest, each round costs about one bank step of the serial chain. The cycle model's
``orders`` report gives the figures below over its calendars at +20 and -20 ppm (budget 5 cycles).
Its last column counts bank cycles left idle while rows were held in the deskew RAMs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Order
     - Worst wait
     - Over bound
     - Underflows
     - Idle banks
   * - RTL order, banks in turn
     - 5
     - 0
     - 0
     - 1
   * - Offers, 1 round
     - 20
     - 262,820
     - 207,528
     - 220,539
   * - Offers, 2 rounds
     - 18
     - 45,842
     - 56,375
     - 62,482
   * - Offers, 3 rounds
     - 11
     - 5,448
     - 10,898
     - 12,638
   * - Offers, 5 rounds
     - 5
     - 0
     - 0
     - 1

Only five rounds keep the bound, and five rounds are as deep as the five banks in turn.

3 What limits the write path
============================

The matching and the eligibility update form a loop of one cycle, because a bank written in one
cycle must be excluded for every entry of the same read row in the next. Without wires the five
bank grants in turn end at about 1.14 ns, and the eligibility update and the bank write each take
about 0.4 ns after them. To leave room for wires, the loop must take about 0.6 ns without them,
which holds one parallel bank choice and the update. Every matching of that depth that was
modelled breaks the pool wait budget. Taking the bank write or any part of the matching into a
second cycle adds a cycle to the write latency, for which the 12-cycle bound has no room. That
cycle would have to come from the front pipeline or the placement stages, and the placement and
the deskew pacing miss core_clk by about 720 ps themselves.
