==========================================================
R37 dmp_top of the RTL of commit fad83e9, routed once
==========================================================

This run lays out the RTL of commit fad83e9, which adds to run R32's RTL the insert stop of run
R34, the count rule of run R35 and the mends of IRQ_STATUS bits 0 and 2 and of the configuration
transfers that a core reset catches, with the flow of run R36 (slew and capacitance margins of
20%, shift hold repaired again at global route). It ran at 8 threads from synthesis to the global
route and its shift session, beside the last bench and CI runs, and was later given one
router pass and part of the ECO stage. The partition is the one signed off beside run R32. The RTL
has since changed in the rate adapter's count rule (run R38), so this run judges the flow, not the
present RTL.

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

3 Detailed route
================

One router pass (DETAILED_ROUTE_END_ITERATION = 0) at 8 threads took 65 minutes and 47.6 GB and
left 123,257 violations (R36 119,871 on the RTL of commit b0ea3f1). Antenna checks found no
violation. The picture shows the markers over the corner quadrant and the arms' inner margins,
densest beside the west arm's partitions, as in R32.

.. image:: ../doc/images/dmp_top_routed_r37.png

The ECO stage's first session read the routed and filled database with its own extraction, at SS
in func mode::

    Before setup core_clk         -2660.1
    Before setup lane_rxclk_6     28.2
    Before setup hclk             249.6
    Before hold worst             -0.2
    Before hold endpoints         1
    Before slew violations        260
    Before cap violations         0

Its repair_design at the flow's 20% margins found 1,590 slew and 17 capacitance violations,
resized 220 cells and inserted 1,946 buffers in 1,407 nets, and its hold repair inserted 110
buffers (RSZ-0064 on a scan input of lane 3). The incremental global route of the 4,145 nets that
those 2,056 cells touched then ran for about 90 minutes on one thread in FastRoute's maze stage,
and the session was stopped at the start of its detailed route, which would have been a second
47 GB pass over every marker. The stage as written does not fit a top that leaves this many
markers: a repair at the margins adds far more buffers than the 260 violations at the limits
need, and every net they touch is routed again.

The final report was then written on the filled database without the ECO: worst setup slack
-2,660.1 ps and worst hold slack -0.2 ps.

4 Not run
=========

The ECO stage's detailed route and shift session, the project's clock, flat timing and scan
checks, and sign-off at the partition level. Run R36 shows what the flow's changes did after one
router pass on the previous RTL.
