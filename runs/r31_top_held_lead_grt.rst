==================================================================
R31 dmp_top with the held-lead rule at R26's density, global route
==================================================================

Run R28 spread the core and lost timing without relieving the router, so the flow went back to
R26's placement density (addon 0.20, no padding) and kept three of R28's changes: the core_clk trunk
and branch buffers at a 100 um pitch, the 200 um legalizer reach of the global route step, and the
slew and capacitance repair in the shift session. This run is the first to build them together. It
takes the RTL of commit 9bc1d66 (the held-lead rule of run R29, before the mends of the bring-up, restart, marker, request and reset defects) with
the partition rebuilt and signed off beside it (``SIGNOFF PASS dmp_lane``, setup +2.7 ps, hold
+4.6 ps, 9,149 cells, as R17). Every stage ran with 8 threads.

1 Synthesis and placement
=========================

Synthesis gives 218,935 cells and 40,994 um2, so the outline derived from the top's own logic has
Q = 201.96 um (specification 6.6), against R26's 197.64 um. Global placement took 5 minutes and the
placement repair 17 minutes, with 4,185 buffers in 2,064 nets (R26 3,860, R28 6,125)::

    [INFO IFP-0104] Effective utilization:                0.345
    [INFO RSZ-0038] Inserted 4185 buffers in 2064 nets.

2 Clock tree and shift session
==============================

The clock tree step inserted 6 long-wire buffers and 831 hold buffers. The shift session found 23
slew violations in shift mode and repaired them with 35 buffers, where R28 left 132 for want of
this repair, and then 2,451 hold buffers on 1,384 endpoints::

    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0038] Inserted 35 buffers in 19 nets.
    [INFO RSZ-0046] Found 1384 endpoints with hold violations.
    worst slack min 6.0

3 Global route
==============

The global route ended with no overflow and 3,194,773 um of wire (R28 3,585,485 um), with M2 at 46.3%
and M3 at 49.6% of their resources (R28 53.5% and 56.9%). Its repair inserted 708 buffers for 390
slew violations and 235 hold buffers. The step took 38 minutes and 9.3 GB. From synthesis to global
route the run took 97 minutes.

The timing below was read on the global route database with global-route parasitics, at SS unless
stated.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Check
     - R31
     - R28
   * - core_clk setup (bank 4 write data, write pool)
     - -2,473.2 ps
     - -2,682.1 ps
   * - hclk to core_clk configuration crossing (800 ps bound)
     - +112.1 ps
     - -324.6 ps
   * - lane_rxclk setup, worst lane
     - +89.7 ps (lane 0)
     - +12.7 ps
   * - hclk setup
     - +258.5 ps
     - +122.9 ps
   * - Hold, worst
     - +6.0 ps
     - -5.1 ps
   * - Slew violations
     - 22 (worst 393.3 ps against 320 ps)
     - 139

The lane clocks reach the partitions' lane_rxclk pins 80.4 to 192.8 ps after their ports (late
arrival, SS). With the partition's own tree, 213.6 to 284.2 ps from its pin (run R17 and this
session's rebuild), the latest lane flops stand about 364.6 to 477.0 ps after the ports, over the
350 ps limit on every lane. This is the sum of the two levels and not a measurement over both
levels. Lanes 3 and 6 also exceed the 150 ps that specification 6.8 gives the top's part.

4 Outcome
=========

R26's density with the new clock pitch and the shift repair meets the configuration crossing and
leaves 22 slew violations, so these settings stay for the next layout. core_clk still misses in the
write pool (design review row T3), and lane_rxclk insertion from the ports misses its limit in both
levels. The run was stopped at global route, because the mends that followed change the RTL. No
detailed route, sign-off or clock report over both levels was run on it.
