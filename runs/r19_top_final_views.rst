=================================================================
R19 dmp_top against the routed partition's views, to global route
=================================================================

Every earlier trial of the top was placed against the partition's clock-tree views
(``LANE_VIEW_SOURCE=4_cts``). This run took the frozen RTL through synthesis, placement, the clock
tree, the shift balance and hold step and the trial global route against the views and abstract of
the partition routed and signed off in run R17 (the default, ``6_final``), with
``make top-grt FLOW_THREADS=8`` from commit 9d7295d, in the trial outline (Q = 210.60 um). Timing was
read in a session of its own on ``5_1_grt.odb``, which routes the design globally again with the
same settings and times it with global-route parasitics.

1 Results
=========

The placement repair took 30 minutes. The shift step lined the ``scan_clk`` legs up as in R15
and repaired shift hold::

    Shift balance 0: u_core_clock_mux 845.8, u_hclk_mux 503.1, u_lane_0 946.1, ... u_lane_7 757.8 ps
    Shift balance 4: u_core_clock_mux 1003.2, u_hclk_mux 1003.6, u_lane_0 990.3, ... u_lane_7 1001.6 ps
    worst slack min -73.8
    [INFO RSZ-0032] Inserted 2338 hold buffers.
    worst slack min 5.9

The global route and its repair inserted 683 buffers on 381 nets for slew and capacitance and 121
hold buffers. The figures are listed below against run R15.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R15 (4_cts views)
     - R19 (6_final views)
   * - Global route overflow
     - 735 (M2 123, M4 421, M6 180)
     - 979 first route (M2 160, M4 644, M6 167); 994 on the report's route
   * - Wire length after global route
     - not recorded
     - 3.20 m
   * - core_clk setup, SS
     - -3,063.4 ps
     - -2,876.9 ps (write pool to bank 4 write data)
   * - core_clk setup, FF
     - not recorded
     - -1,280.7 ps
   * - hclk setup, SS
     - +235.6 ps
     - +251.6 ps
   * - Lane clocks, SS
     - -352.0 to +140.0 ps
     - ``scan_out`` of lanes 0 to 3 -122.0 to -363.1 ps; lanes 4 to 7 +53.3 to +131.0 ps
   * - Hold, FF
     - +6.1 ps
     - +3.4 ps (core_clk); lane 4's ``scan_in`` +7.8 ps
   * - TNS, all clocks, SS
     - -7,450.8 ns
     - -7,119.7 ns
   * - core_clk latency, latest flop
     - 699 ps
     - 666.5 ps (``u_deskew_control.dsk_rd_en``), 219.4 ps setup skew as OpenROAD reports it
   * - Slew violations on the report's route
     - 25
     - 403, worst 491 ps, on data nets

2 Diagnosis
===========

The routed partition's abstract blocks more of M1 to M5 over the partitions than the clock-tree
abstract did, and the overflow rose by a third, most of it on M4. This is the abstract that the
top's sign-off compares against, so any further trial route should start from it. core_clk setup
is about 190 ps better, but the write pool still misses by 2.9 ns, so the run was not taken to
detailed routing. The 403 slew violations were read on a fresh global route of the repaired
database, whose wires differ from those the repair saw (which left none); they were not analysed
further. Fast-corner hold is 3.4 ps on the top's own flops, short of the 4 to 6 ps that flat
timing has been seen to lose, so a routed top built from this run needs its hold margin checked
in flat timing.

3 Early sign-off
================

The early sign-off on the global-route database (``signoff run signoff/dmp_top.toml --early
5_1_grt.odb``) passes with the partition's routed views::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 36 s
    PASS  exceptions   3 of 3 items passed, 284 s
    PASS  sdc          32 of 32 items passed, 286 s
    PASS  constrained  19 of 19 items passed, 286 s
    figures: timed_endpoints=83068 exceptions=13 excepted_endpoints=2848 max_delays_ns=0.8
    SIGNOFF PARTIAL dmp_top (not signed off): 5 passed
