====================================================================
R13 dmp_top with the banks at the east end and a scan clock trunk
====================================================================

The top of commit d2d43b1 (the registers read map words in the data phase, review row C10) was
synthesized and taken through placement, the clock tree and a global route with repair in the
trial outline (Q = 210.60 um), with 4 threads, against the partition's routed views of run R11.
Two floorplan and clock changes followed runs R9 and R10. The bank row is packed against the east
end of the north edge with 16 um strips, so the west arm's wires no longer meet a bank where they
enter the corner quadrant. ``scan_clk`` is no longer left to the tree builder: the placement
repair's buffers on it are taken out and it runs as a trunk beside the core_clk trunk and one
branch to each arm's four partition buffers (review row C11).

1 Results
=========

The flow's synthesis gave 196,137 cells and 38,314 um2 with the partitions and banks. The
placement repair took 50 minutes and the clock tree stage 23 (3 placement buffers taken out of
``scan_clk``, trunk of 5 stages, branches of 9 and 4 stages, 758 hold buffers). The figures are
listed below against run R10.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R10
     - R13
   * - Global route overflow (first route, three passes)
     - 1,947
     - 516
   * - core_clk setup after global route and repair, SS
     - -2,974.9 ps, 10,241 endpoints
     - -2,741.8 ps, 10,482 endpoints
   * - hclk setup after global route, SS
     - -508.7 ps (registers' map fetch)
     - +242.5 ps
   * - Lane clocks, SS
     - -339.2 to +96.4 ps (``scan_out`` ports)
     - -416.7 to +142.5 ps (``scan_out`` ports of lanes 0 to 3)
   * - Hold after global route, FF
     - +6.0 ps
     - +1.7 ps
   * - Slew violations after global route
     - 48, worst 4,742 ps on ``test_mode``
     - 20, worst 455 ps at the core clock mux's select
   * - core_clk at the top's flops, partition pins
     - 632 to 726 ps, 509 to 569 ps
     - 639 to 715 ps, 473 to 532 ps
   * - TNS, all clocks
     - -6,918.7 ns
     - -7,174.2 ns

The floorplan check passes on the placed design (channels of at most 9.52 um, 13 macros in
their planned orientation, 9.8% SLVT of 216,671 cells, 20,094 scan flops in two chains). The
placed design is shown below, drawn from its DEF by ``scripts/layout_picture.py``.

.. image:: ../doc/images/dmp_top_placed_r13.png
   :width: 60%

2 Diagnosis
===========

The overflow fell to a quarter with the banks out of the west arm's entry, and what is left is
spread over M2, M4 and M6 (129, 327 and 59 tracks). hclk passes, since the map fetch no longer
runs inside the AHB input budget. core_clk still misses on the write pool's grant to the banks'
write data, which no floorplan change removes.

``scan_clk`` reaches its partition buffers through the trunk and the branches, and no slew
violation is left on it. The worst slew is now at the select input of the core_clk mux (455 ps
against 320 ps). The clock tree step moves the mux's AO22 to the tap, but its select inverter
stayed where placement had put it, near the east edge, 200 um away. In sessions of their own on
this run's clock tree database, with placement-estimated wires, moving the inverter alone left
414 ps at its input, and moving it beside the AO22 with its ``test_mode`` buffer half way gave 29
ps at the AO22, 119 ps at the inverter and 125 ps at the buffer. The clock tree step now does the
latter (review row C12). It has not been through a whole run. The other 19 violations are 0.04 to
42 ps over the limit: the inverter's own output, one ``test_mode`` buffer input (333.7 ps), one
output port buffer and data nets.

The lane clocks still fail at the ``scan_out`` ports of lanes 0 to 3, whose func budget of 100 ps
was derived for the derived outline, not for the grown one, where those partitions lie up to
400 um from the east edge.
