=============================
Rainier-DMP Integration Notes
=============================

1 Block
=======

Rainier-DMP is delivered as the hard macro ``dmp_top``, which contains eight hardened ``dmp_lane``
partitions. The chip carries four of them. Each instance takes eight
SerDes lanes from the PCS beside it and feeds one FlexE shim. The top module has no parameter to set,
and the partitions are instanced inside it with their defaults.

The ports, the register map and the behaviour at reset are given in the interface specification.
The line format, the floorplan and the derivation of each budget are given in the specification.


2 Clocks and resets
===================

The chip provides the clocks and resets listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Source
     - Requirement
   * - core_clk
     - chip PLL
     - 1.25 GHz, shared with the FlexE shim. Insertion inside the block is 600 ps or less to any
       flop, with 100 ps of skew, so the chip tree can balance the shim's flops against it.
   * - lane_rxclk[7:0]
     - SerDes CDR
     - 822.3 MHz +/-20 ppm, one per lane, each entering beside its lane data.
   * - hclk
     - fabric
     - 500 MHz, asynchronous to the other clocks.
   * - scan_clk
     - test controller
     - 100 MHz, used in shift mode only.
   * - core_rst_n
     - reset controller
     - Active low, any timing. It is synchronized inside the block.
   * - lane_rst_n[7:0]
     - reset controller or PCS
     - Active low, any timing, one per lane. Synchronized inside each partition.
   * - hresetn
     - fabric
     - Active low, asserted at any time and released synchronously to hclk, as AHB-Lite requires.

Each reset may be asserted alone. The core restarts from the configuration held in the registers,
so software only has to reprogram after ``hresetn``. As AHB-Lite requires, the bus master drives IDLE
while ``hresetn`` is low. The block takes no address phase then and drives ``ahb_hreadyout`` high.


3 Outline and abutment
======================

The block is a true L polygon. Its bounding box is S x S with S = 278.64 um, and the south-west
quadrant of side Q = 139.32 um is left for the SerDes PCS, which abuts the block on the two inner
edges of the notch. Q is computed from the partition abstract, as two partition sides, one 9.5 um
channel and two margins of 6 um, rounded up to a whole number of four-row steps.

A LEF macro has a rectangular size, so the hand-off LEF gives the bounding box as its SIZE and the
L as its OVERLAP shape. No obstruction lies in the notch on any layer. The technology LEF read with
the abstract must define an OVERLAP layer, which the ASAP7 technology LEF has commented out.
Without it the reader drops the macro's whole OBS section.


4 Pin sides
===========

The pins are placed by side as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Ports
   * - Notch, north edge
     - Lanes 0 to 3: ``lane_rxdata[255:0]``, ``lane_rxclk[3:0]``, ``lane_rst_n[3:0]``, each lane's
       clock and reset beside its data.
   * - Notch, east edge
     - Lanes 4 to 7: ``lane_rxdata[511:256]``, ``lane_rxclk[7:4]``, ``lane_rst_n[7:4]``.
   * - North edge
     - ``flexe_data``, ``flexe_valid``, ``flexe_cal_sel``, ``flexe_cal_start``.
   * - East edge
     - AHB-Lite ports, ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``.

Along the north edge of the notch the lanes lie in the order 2, 0, 3, 1 from west to east, and along
its east edge in the order 5, 7, 4, 6 from south to north. ``core_clk`` enters the east edge at the
height of the inner corner. Lane i of the PCS must be wired to lane i of the block. The logical lane order is recovered from the
lane markers, so the lanes need not be in logical order.


5 Power
=======

The block has one supply net and one ground net. Its supply pins are M7 straps of the top grid, and
the chip grid connects to them from M8 and above. The top routes signals up to M7, so chip routing
over the block uses M8 and above. Inside the block, the partitions have their supply pins on M5 and
are fed by the top's M6 straps.

Static IR drop is 3% per rail or less inside the block, measured with the block fed at its M7 pins,
and is shared as 2.0% for the top grid and 1.0% for each partition grid. The drop of the chip grid up
to the block's pins is outside this figure and belongs to the chip budget. Each SRAM is taken at
3 mW.


6 Hand-off set
==============

Each level is handed off as one folder of files written from its routed database, with
``build/handoff/dmp_lane`` for the partition and ``build/handoff/dmp_top`` for the block.
``make handoff`` builds the partition's set, and the top's once the top has a routed database. The
files of a set are listed below, where LEVEL is ``dmp_lane`` or ``dmp_top``, MODE is ``func`` or
``shift`` and CORNER is ``slow``, ``typical`` or ``fast``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - LEVEL.gds
     - Layout. The top's GDS has the partitions merged in. The kit's register files have an
       abstract only, so their cells are empty.
   * - LEVEL.odb
     - Routed OpenROAD database, from which every other file of the set is written.
   * - LEVEL.lef
     - Abstract with pins, supply pins and obstructions, on no layer above the level's top routing
       layer (M5 in the partition, M7 in the top). The clock inputs are USE CLOCK. The top's
       abstract gives the L as its OVERLAP shape and has no obstruction in the notch.
   * - LEVEL_CORNER.lib
     - Timing model at SS (0.63 V, 100 C) for setup, TT (0.70 V, 25 C), and FF (0.77 V, 0 C) for
       hold.
   * - LEVEL.v
     - Gate-level netlist.
   * - LEVEL.spef
     - Parasitics of the routed layout, extracted with the kit's one set of rules and used at every
       corner.
   * - LEVEL_MODE_CORNER.sdc
     - Constraints of one mode at one corner, readable without any other file.
   * - gray_skew/CORNER/
     - One report for each Gray pointer bus, with its bit-to-bit skew and its delay from launch to
       first synchronizer, and a summary that adds the elastic-buffer read path.

Each timing model is written in a session that reads the libraries of its own corner only, because
a session with several corners writes the slow clock-to-output into every view. The constraints
are read with the clocks of both modes, so that one model serves func and shift, and without
driving cells, which the model would otherwise count into every arc. The clock inputs of the LEF
are the ports on which the set's SDCs create a clock (``core_clk``, ``lane_rxclk`` and ``scan_clk``
in the partition, and ``core_clk``, ``hclk``, ``lane_rxclk[7:0]`` and ``scan_clk`` in the top). The
abstract that the flow itself reads keeps USE SIGNAL.

The project's constraints, which the flow and sign-off read, give the port budgets against the
mean clock arrival at the level's registers through a helper of the sign-off installation. The
hand-off SDCs are written by ``write_sdc`` from a session that reads the routed database with its
SPEF at one corner, sets the mode and propagates the clocks. In them each such budget is given
against the clock at the port, with the mean arrival at that corner added to an input delay and
taken off an output delay, so they differ from corner to corner. The header of each file lists the
mean arrivals and the count of each constraint command (clocks, generated clocks, groups, case
analysis, I/O delays, exceptions, derates, drivers and loads). Each file is read back in a session
of its own, which must count every command as often as the project's constraints do.

The partition's SDCs were written from the routed database of run R17 (built from commit cf403a1),
with the mean arrivals listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - core_clk
     - 133.28
     - 98.92
     - 80.55
   * - lane_rxclk
     - 244.64
     - 176.50
     - 139.53
   * - scan_clk (shift)
     - 261.90
     - 190.67
     - 150.53

The project's constraints time a budget against one register near the mean, with that register's
clock path derated, whereas the hand-off SDCs use the mean itself. The partition's worst slack at
each port was compared under both at SS in func, over 299 setup and hold checks. The two differ by
7.5 ps on average and by 21.1 ps at most (``scan_in[0]`` and ``scan_out[0]``). The hand-off SDC
gives less slack in 160 checks and more in 8, and every slack stays positive.

The Gray-bus reports are timed in func mode on the routed netlists with their SPEF, at SS, TT and
FF, each corner in a session of its own. The partition's set reports the read and write pointer
buses of its elastic buffer. The top's set reports the same two buses in each of the eight
partitions, timed over both levels. Each bus must show 200 ps of bit-to-bit skew or less and 800 ps
or less from launch to first synchronizer at every corner. The partition's set of run R17 gives
the figures below in ps, as skew and delay of each bus.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bus
     - SS
     - TT
     - FF
   * - Read pointer (core_clk to lane_rxclk)
     - 13.1, 122.0
     - 8.6, 84.8
     - 6.4, 63.0
   * - Write pointer (lane_rxclk to core_clk)
     - 16.6, 111.6
     - 12.4, 77.2
     - 13.2, 60.2

``make handoff-check`` checks each set that exists, reading only the files of the set. It fails
when a file is missing or empty, when a timing model is not at its corner or holds another cell,
when an SDC lacks the title of its mode and corner, still depends on the project's helpers, or
sets another ``test_mode`` value or other clocks than its mode's, when a clock input of the LEF is
not USE CLOCK, or when a pointer bus is missing or fails at a corner. It also fails when the
abstract or the routed database breaks the outline of section 3, the pin sides of section 4 (in
the partition, lane pins on the lower half of the west edge and core pins on the east half of the
north edge), the macro orientations, or the top routing layer.

The SRAM Liberty is a typical view with a 10% derate, so the timing figures that rest on it are
estimates.


7 FlexE shim interface
======================

The block sends one read group of the 80-slot calendar per core cycle, slots 5g to 5g+4 in phase g,
with slot 5g+p in bits [66p+65:66p] of ``flexe_data``. The shim pulses ``flexe_cal_start`` for one
cycle in every 16 at the phase it expects for group 0, and group 0 appears FLEXE_LATENCY core cycles
later. A pulse at another phase realigns the calendar and restarts all clients, so the shim should
keep the pulse period fixed. ``flexe_valid`` rises with the first group 0 after a core reset, and
``flexe_cal_sel`` names the calendar in use. A slot that has no block carries the error block.

Both directions are timed on core_clk. The block's outputs are valid 400 ps before the next edge at
the shim's flops, and ``flexe_cal_start`` must arrive 360 ps after the edge or earlier. The shim and
the block must be balanced on one core_clk tree for these budgets to hold.


8 Programming
=============

8.1 Bring-up
------------

After ``hresetn``, calendar A is active and both calendars, the TS map and the thresholds hold their
reset values. The block is brought up in the steps below.

1. Leave LANE_ENABLE at 0xFF and wait until STATUS[7:0] is 0xFF and STATUS[8] is 1.
2. Write THRESH_c for each client c of n slots, with an insert threshold of 2n and a delete
   threshold of 3n blocks.
3. Write TSMAP_0 to TSMAP_9 with the client of each TS.
4. Write the inactive calendar, CALB_0 to CALB_9 after a reset, with the client of each slot. Each
   client must have as many slots as it has TS.
5. Write CTRL with enable, apply and cal_switch set (0x7).
6. Poll CTRL until bits 1 and 2 read 0, then check that STATUS[27] is 0.
7. Write IRQ_ENABLE, and wait for the clients to show in STATUS[23:16].

8.2 Reconfiguration
-------------------

A change of clients or slots is made on the inactive calendar, which STATUS[24] names. Software
writes the new TS map and the inactive calendar, and then writes CTRL with apply and cal_switch set
in one write. The apply and the switch are checked together against the inactive calendar, and the
switch takes effect at a calendar start. Clients whose TS set and slot set do not change lose no
block. The others are flushed and restart, with error blocks in their slots until they run again.

A change of thresholds alone is made by writing THRESH_c and setting CTRL.apply. A write to the
active calendar gets an ERROR response and changes nothing.

8.3 Interrupts and counters
---------------------------

IRQ_STATUS bits are cleared by writing 1. The counters keep their values through ``core_rst_n``, and
are cleared after ``hresetn`` and not by a read. UNDERFLOW_COUNT counts the cycles in which a block
is lost.
The 16-bit counters saturate and the 32-bit idle counters wrap, so software reads the idle counters as
differences.


9 Partition budgets
===================

The partition ``dmp_lane`` is timed alone against the port budgets listed below, which its
constraints and its sign-off configuration use. Every budget except that of the lane inputs also
has a minimum of 0 ps. The derivations are in the specification, section 6.10.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget
   * - lane_rxdata
     - lane_rxclk at the pin
     - input 500 ps, minimum -60 ps
   * - dsk_rd_en, dsk_realign
     - core_clk
     - input 350 ps
   * - dsk_* and sts_* outputs
     - core_clk
     - output 400 ps
   * - scan_in, scan_out (func)
     - chain clock
     - input and output 400 ps
   * - Every data port (shift)
     - scan_clk
     - input and output 2,000 ps

Inputs are driven by a BUFx4_ASAP7_75t_R. Outputs are loaded with 3 fF at the partition and 4 fF at
the top.


10 Hand-off state
=================

The block is not signed off. The partition is signed off. The top passes the lock, design, bench,
coverage and mutant checks, and on its routed trial the placement, grid, power, IR-drop, crossing
and structure checks. The state of each level is listed below, and the flow figures are
given in the specification, section 12.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - State
   * - dmp_lane
     - Routed to GDS at the frozen RTL from an empty build folder (run R17), with its abstract LEF
       and one timing view per corner written from the routed database. Its sign-off passes, and so
       do the project's own checks.
   * - dmp_top
     - Synthesized at 196,137 cells, inside its cell limit of 214,000 but too large for the L
       derived from the partitions. Only a trial in a grown outline exists (Q =
       210.60 um). Run R20 routed it with one router pass (91,019 rule violations in sign-off,
       17,983 of them shorts) to a GDS with the partitions merged, and its sign-off fails on
       setup, hold, slew, routing and LVS.
   * - RTL
     - Every top bench run passes at its sign-off seed, and every block meets the 12-cycle bound.
       The mutant checks catch 30 of 30 mutants and 19 of 20 control mutants at the top (commit
       dbfb81e), with the control survivor proved equivalent, and 30 of 30 and 20 of 20 in the
       partition. The partition's RTL is frozen at
       commit c7a9ad8. The top's core is being rebuilt for core_clk (specification, section 3.7).

The partition is signed off, and the check of its hand-off set (section 6) passes.
The top's views and hand-off LEF were written from the routed trial of run R20, whose outline is
grown and whose route is not clean. That LEF covered M8, M9 and Pad over the whole L. It was
written again from the same abstract by the present generator, and the check of section 6 passes
on the files of run R20 with the new LEF. Timing figures that rest on the SRAM models are
estimates, because their Liberty is a typical view with a 10% derate.
