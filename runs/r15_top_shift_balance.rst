===================================================================
R15 dmp_top with the scan clock legs balanced, through global route
===================================================================

The top of commit c7a9ad8 (the frozen RTL) was synthesized against the partition's clock-tree
views and taken through placement, the clock tree, the new shift balance and shift hold step
(``flow/dmp_top/shift_balance.tcl``, review row C13) and the trial global route, with 8 threads,
in the trial outline (Q = 210.60 um). It is the first whole run with the core_clk mux select
placed at the tap (review row C12). The partition of run R16 (commit 59bb0a9) was routed and
signed off beside it.

1 Results
=========

Synthesis gave 196,137 cells and 38,258 um2, as in R13. The placement repair took 47 minutes and
inserted 6,412 buffers. The shift step lined the ten ``scan_clk`` legs up within 970 to 1,006 ps
(from 502 to 948 ps) and then repaired shift hold::

    Shift balance 0: u_core_clock_mux 846.0, u_hclk_mux 502.5, u_lane_0 947.7, ... u_lane_6 730.2 ps
    Shift balance 4: u_core_clock_mux 1003.4, u_hclk_mux 1003.0, u_lane_0 991.8, ... u_lane_7 1003.3 ps
    worst slack min -75.7
    [INFO RSZ-0032] Inserted 2315 hold buffers.
    worst slack min 5.4

The global route and its repair gave the figures below, read in a session of its own on
``5_1_grt.odb`` with global-route parasitics, against run R13.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R13
     - R15
   * - Global route overflow
     - 516
     - 735 (M2 123, M4 421, M6 180)
   * - core_clk setup, SS
     - -2,741.8 ps
     - -3,063.4 ps (write pool to bank 4 write data)
   * - hclk setup, SS
     - +242.5 ps
     - +235.6 ps
   * - Lane clocks, SS
     - -416.7 to +142.5 ps
     - -352.0 to +140.0 ps (``scan_out`` ports of lanes 0 to 3)
   * - Hold after global route
     - +1.7 ps
     - +6.1 ps
   * - Slew violations
     - 20, worst 455 ps at the core_clk mux select
     - 25, worst 364.1 ps at an output port buffer; none at the clock muxes
   * - core_clk at the top's flops
     - 639 to 715 ps
     - 351 to 699 ps (rise), skew 348.6 ps as OpenROAD reports it

2 Diagnosis
===========

The mux select no longer breaks the slew limit, which closes review row C12 through a whole run.
The shift balance halved the shift hold repair against R13's tree without it (2,315 buffers for
6,463), as judged before on R13's database. core_clk still misses on the write pool, and by more
than in R13, since the views of the partition's clock tree were used and the overflow rose. The
remaining slew violations are port buffers, ``test_mode`` loads and data nets, 0 to 44 ps over.
The run was not taken to detailed routing: the write pool misses by 3 ns whatever the route.
