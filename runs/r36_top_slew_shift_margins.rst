=====================================================================
R36 dmp_top with slew margins and shift hold repaired at global route
=====================================================================

Sign-off of run R32 found two kinds of miss that the flow's own estimates had not shown: 3,652 slew
violations at SS (worst 472 ps against 320 ps) where its global route left 3, and shift hold of
-50.9 ps at SS on the status snapshot (257 endpoints) where the shift session after the tree had
left +5.6 ps. This run puts both fixes into the flow of commit c9b1260 and builds the top of commit
b0ea3f1 with it, from synthesis to one router pass, at 4 threads beside the bench work (8 for the
router). Its RTL lacks the mends of run R37 and serves only to judge the flow.

1 Causes
========

The slew violators of R32 are mostly buffers and flops driving ten or so loads over 50 to 80 um, on
542 nets. Sign-off's extraction reads more wire on them than the global route estimate, for example
40.9 fF of wire on net ``_212005_`` (a BUFx2 with 11 loads in a 58 um box). Of the 3,652 violations,
3,084 lie within 40 ps of the limit and 22 above 400 ps. Every repair_design of the top now aims 20%
below the limits (``SLEW_MARGIN`` and ``CAP_MARGIN`` in the top's config).

The shift hold path was read on R32's global route database with global route parasitics and
against sign-off's SS report of the routed top. The estimate puts the launch flop of the snapshot,
deep in the core_clk tree, 92 ps later than extraction does, and the capture flop in the registers,
behind the hclk mux's balance chain, 51 ps later, so the crossing loses 42 ps from global route to
sign-off::

    global route   snap_bip_count[45] CLK  872.6 ps   bip_count[45] CLK 1048.7 ps   slack  -1.9 ps
    sign-off (SS)  snap_bip_count[45] CLK  780.4 ps   bip_count[45] CLK  997.4 ps   slack -50.9 ps

``repair_shift_hold.tcl`` now also runs on the global route database (``SHIFT_HOLD_STAGE = grt``)
with global route parasitics, and routes its cells incrementally. The hclk endpoints whose worst
shift hold path starts in the core_clk tree and lies within 50 ps get a hold uncertainty of 50 ps
(``SHIFT_CROSSING_HOLD``, the clock's 8 ps and the 42 ps drift), which replaces the clock's at those
pins. On a copy of R32's global route database it found 238 such endpoints and inserted 700 hold
buffers, leaving +6.0 ps.

2 Results
=========

Synthesis gives 219,585 cells. The placement repair inserted 6,854 buffers in 3,095 nets (R32
3,825 in 1,860), and the global route repair 965 buffers in 511 nets (R32 278). The shift session
after the tree inserted 2,417 hold buffers (R32 2,597), and the new session at global route found 28
crossing endpoints and inserted 116 hold buffers. Global route ended with no overflow and
3,117,102 um of wire (R32 3,027,394 um). One router pass (``DETAILED_ROUTE_END_ITERATION = 0``)
took 53 minutes and 47 GB and left 119,871 markers, against 115,780 after R32's first pass.

The routed top was extracted by the final report (the flow's RCX rules, as sign-off's parasitics
check compares) and timed in one session a mode with both corners. The ECO stage was not run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - R36, one router pass
     - R32, sign-off after two passes
   * - func setup core_clk, SS
     - -2,611.9 ps (write pool)
     - -2,487.4 ps
   * - func setup lane_rxclk, worst lane, SS
     - +39.3 ps (lane 6)
     - met
   * - func setup hclk, SS
     - +248.0 ps
     - met
   * - func hold, FF
     - -5.7 ps (18 endpoints in the core)
     - -15.6 ps (``scan_in[8]``)
   * - shift hold, SS
     - +1.8 ps
     - -50.9 ps (257 endpoints)
   * - shift hold, FF
     - -5.7 ps
     - -7.6 ps
   * - slew violations, SS
     - 81, worst 388.9 ps
     - 3,652, worst 472.2 ps
   * - capacitance violations
     - 0
     - 4 to 7 a corner

The slew margin removed most of the slew misses at the cost of 3,700 more buffers, and the shift
crossing now holds at SS. What is left of hold at FF (about 6 ps) is for the ECO stage. The setup
miss of the write pool is unchanged by these fixes. This run was not signed off, and the router's
markers were not analysed.

.. image:: ../doc/images/dmp_top_routed_r36.png
   :width: 60%

The picture shows the top after its one router pass, with 53,059 of the 119,871 markers drawn in
red, spread over the corner quadrant and band as in R32's first pass.
