=================================================
R37 dmp_top of the present RTL, to global route
=================================================

This run lays out the RTL of commit fad83e9, which adds to run R32's RTL the insert stop of run
R34, the count rule of run R35 and the mends of IRQ_STATUS bits 0 and 2 and of the configuration
transfers that a core reset catches, with the flow of run R36 (slew and capacitance margins of
20%, shift hold repaired again at global route). It ran at 8 threads from synthesis to the global
route and its shift session, beside the last bench and CI runs. The partition is the one signed off
beside run R32. The detailed route, the ECO stage and sign-off were not run.

1 Synthesis to the clock tree
=============================

Synthesis gives 218,292 cells and 40,938.6 um2 (R32 219,617 and 41,087 um2), so the top's own logic
is 24,492 um2 and the derived outline keeps Q = 201.96 um. The placement repair inserted 7,240
buffers in 3,378 nets (R36 6,854, R32 3,825) and took 48 minutes beside the other runs. The clock
tree step inserted 569 hold buffers, and the shift session after it balanced the scan_clk legs to
947 to 962 ps and inserted 2,438 hold buffers, leaving +5.8 ps.

2 Global route
==============

The global route step took 45 minutes and 10.1 GB, ended with no overflow and 3,160,321 um of wire,
and its repair inserted 1,101 buffers in 575 nets and 212 hold buffers. The second shift session
then found 253 hclk endpoints of the status snapshot within 50 ps of shift hold, read -68.4 ps with
their crossing uncertainty, and inserted 805 hold buffers, leaving +5.6 ps. The timing below was read
on the global route database with global route parasitics, at SS unless stated, in func mode.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - R37 at global route
     - R32 at global route
   * - core_clk setup (write pool)
     - -2,373.5 ps
     - -2,230.3 ps
   * - Configuration crossing (800 ps bound)
     - +77.8 ps
     - +110.5 ps
   * - lane_rxclk setup, worst lane
     - +41.3 ps (lane 6)
     - +51.2 ps
   * - hclk setup
     - +233.6 ps
     - +279.8 ps
   * - Hold, worst
     - +5.6 ps
     - +6.0 ps
   * - Slew and capacitance violations
     - 1 slew (512.7 ps on the scan_clk input of the core_clk mux), no capacitance
     - 3 slew, on output ports

The one slew violation is the scan_clk leg into the core_clk mux, which carries the shift balance's
delay buffers; R32's shift session after the tree reported the same pin at 396 ps, and sign-off of
R32 did not list it among its worst. It was not traced here. The write pool's setup miss is the one
of design review T3 and is not changed by this RTL.

3 Not run
=========

The detailed route (two router passes took about two hours and 47 GB in R32), the ECO stage, the
final report, the project's clock, flat timing and scan checks, and sign-off at both levels. Run R36
shows what the flow's changes did after one router pass on the previous RTL.
