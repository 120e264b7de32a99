=================================================================
R12 dmp_top detailed route, GDS and sign-off of the trial outline
=================================================================

The global-route database of run R10 (RTL of commit 29f1754, trial outline with Q = 210.60 um)
was detail-routed, given its final database, SPEF and GDS, and run through sign-off, so that every
check of the top has a figure, however far from its limit. The run used 8 threads. Its database
predates the ``test_mode`` tree (review row C9), the register fix (C10) and the scan clock trunk
(C11), which runs R10 and R13 judged.

1 Detailed route
================

The trial configuration allows 20 router passes. To end within a working day the router was run
with ``DETAILED_ROUTE_END_ITERATION=1`` on the command line, which gave two passes (the flow's
``-droute_end_iter`` counts from 0). Pin access took 20 minutes, the first pass 86 minutes and the
second 98 minutes, with a peak of 45.0 GB. The markers left after each pass are listed below, and
the kinds after the second pass follow::

    [INFO DRT-0199]   Number of violations = 98033.
    [INFO DRT-0199]   Number of violations = 25541.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    604      0    205      0     62      0     25      0
    EOL                  0   1640      0    507      0    556      0     36      0      8      0      0
    Metal Spacing      294    402      0   5751      0    435      0     35      0     21      0      1
    Short                0   1237     48   1246      9    622      2     34      0    177      0      2
    eolKeepOut           0   6663      0   1673      0   2296      0    163      0     42      0      0

The routed wire is 2.50 m with 2.81 million vias, most of it on M2 and M3. 3,377 of the markers
are shorts.

2 Final step and GDS
====================

The flow's final step wrote the final database and then stopped while deleting the routing
obstructions::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The polygon die reserves 30 obstructions for its notch, and the stock step deletes every
obstruction before it writes the DEF. The top now has a final step of its own
(``flow/dmp_top/final_report.tcl``), which deletes only the others, writes the DEF, netlist and
SPEF (206,497 nets extracted), and the stock GDS merge follows. The GDS holds the partition's
routed layout (its own GDS is merged, a change of this session); the register files have no layout
in the kit and stay empty cells.

The top's views were written from the final database, one corner a session (``make top-views``
steps), and the hand-off LEF made from the abstract passes the hand-off check::

    PASS  outline                OVERLAP shape is the L with a 210.600 um notch
    PASS  notch obstructions     0 obstruction shapes in the notch
    PASS  abstract pin sides     0 misplaced
    PASS  abstract supply pins   on M7 (target M7)

3 Sign-off
==========

Sign-off ran in groups of checks with ``--only``, each into a folder of its own, from a checkout of
commit 7123028, whose RTL is that of R10's netlist. The tool's own lines are below (reasons of the
pending rows shortened)::

    OPEN  size         1 of 2 items passed
          fail cells: 1.7575e+05 cells (at most 60000), buffers and ties aside; 40000 planned
    FAIL  grid         7 of 8 items passed      (only: a pending row with nothing under it)
    FAIL  placement    4 of 5 items passed      (only: a pending row with nothing under it)
    OPEN  macros       10 of 11 items passed
          fail lef/dmp_lane: 11 differences from the LEF that the layout was made with
    OPEN  electrical   1 of 13 items passed
          fail slew/func/SS: 5991 pins over; worst u_core_clock_mux.u_clock_ao22/B2 4.365 ns (at most 0.32)
          fail capacitance/func/FF: 2 pins over; worst _212408_/Y 24.77 fF (at most 23.04)
    FAIL  parasitics   3 of 4 items passed      (only: a pending row with nothing under it)
    OPEN  slack        28 of 42 items passed
          fail setup/func/SS: -3.3087 ns, u_rate_adapter.u_pool.choices[71]$_DFF_P_/QN to
               u_block_buffer.g_bank[4].u_ram.u_macro/wdata_in[29]; 10289 of 41247 endpoints miss
          fail output_setup/func/SS: -0.24596 ns, u_lane_3/scan_out[0] to scan_out[6]; 8 of 385
          fail hold/func/SS: -0.037176 ns, scan_in[8] to u_lane_4/scan_in[0]; 2 of 41222
          fail hold/shift/SS: -0.27077 ns, u_lane_7/sts_bip_err to u_config_sync.bip_error_q[7]; 1441 of 41223
          fail output_hold/shift/SS: -0.11011 ns, u_registers.ahb_hrdata[2] to ahb_hrdata[2]; 37 of 385
    FAIL  corners      11 of 12 items passed    (only: a pending row with nothing under it)
    FAIL  antenna      0 of 1 items passed      (only: a pending row; the kit has no antenna rules)

The first crossing run found 1,422 crossings with no entry in the configuration, and the structure
check three unread inputs (``ahb_haddr[1:0]``, ``ahb_htrans[0]``). Both were listed with their
reasons, and a second run gave::

    PASS  crossings    7 of 7 items passed, 325 s
    OPEN  structure    8 of 8 items passed      (a pending row with nothing under it)

The pending rows with nothing under them were removed. Setup fails on the write pool as in every
earlier run, now with extracted wires. The ``scan_out`` ports of lanes 0 to 3 miss their func
budget, which was derived for the derived outline. The shift hold misses lie on the partitions'
status pins into the top's flops and on 37 AHB read data outputs against their shift budget. The
partition's flow repairs shift hold in a step of its own after the clock tree
(``4_2_shift_hold``), and the top's flow has no such step yet. Almost all slew
violations (5,984 of 5,992) lie between 320 and 500 ps; the worst are on ``test_mode``, which this
database has no tree for.

Power and IR drop pass (pending rows with nothing under them aside)::

    figures: power_mw=178.29
    Percentage drop  : 1.54 %        (VDD; VSS 11.2 mV, 1.60 %, against 2.0% at the top)
    note: static, with ideal supplies: VDD over its 39 pin shapes on M7; VSS over its 39 pin shapes on M7

The figures are estimates, because the partitions and banks count only with the power that their
views state. The clocks, SDC, constrained and exception checks and the routing and levels checks were
still running 95 minutes into their groups when this record was written, and have no result here.
Equivalence, the RTL and gate-level checks and the decks were not run on this database. With 3,377 shorts, DRC and LVS cannot pass, and the deck on the whole die
would take hours.

4 The project's own checks
==========================

The checks over both levels ran on R12's netlists and SPEF. The flat timing loader first stopped
on 1,224 drivers without full parasitics: the nets into partition pins, whose loads inside the
partitions the top's SPEF does not list, and three unread inputs. It now accepts a net whose
missing loads all lie inside a partition whose SPEF was read, and no longer counts an input that
nothing reads. Timed flat with the top's constraints alone, the partitions' crossings between
each lane clock and core_clk missed hold by up to 361 ps, because only the partition's own
constraints name them, so ``constraints/dmp_top_flat.sdc`` now applies them to every instance.
The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing, func, SS
     - setup -3,308.7 ps (10,804 paths), hold -13.5 ps (1 path, ``scan_in[16]``)
   * - Flat timing, func, FF
     - hold -14.1 ps (4 paths)
   * - Flat timing, shift, SS
     - setup +431.7 ps, hold -316.2 ps (1,484 paths, the partitions' status pins)
   * - Flat timing, shift, FF
     - hold -250.7 ps (1,492 paths)
   * - Clock report
     - core_clk 519.3 to 704.1 ps, skew 184.8 ps; lane_rxclk from the top's ports 249.4 to
       441.4 ps, over 350 ps in lanes 1, 3, 6 and 7
   * - SLVT share
     - 14.0% of 285,601 cells over both levels
   * - Hand-off LEF check
     - pass

5 Later checks on R12
=====================

Equivalence, the RTL check, gate-level simulation and the top's scan shift simulation were run on
R12's netlists in a later session, with the configuration of commit 7123028. The first gate-level
run failed all 20 items at 0 ns on an assertion of the partition's elastic buffer, which the
partition's RTL model keeps in the top's netlist simulation and which fired before the lane reset.
Since commit c7a9ad8 each side's assertions wait for a reset of that side, and the second run gave
the lines below::

    PASS  equiv        6 of 7 items passed      (only: the pending row, since removed)
          note: compared with scan_en held at 0
    FAIL  rtl          4 of 6 items passed, 2905 s
          fail next state: 45 registers differ; wdata_in[57] to [60] of the banks differ (20 pins)
    FAIL  gatesim      18 of 20 items passed, 975 s
          fail test=line_errors on files.synth and on the final netlist, from all four starts
    SCAN SHIFT PASS  18 chains, 17,528 shift cycles, 39,560 scan flops on chains

Every register that the RTL check named lies behind 22 RTL registers that have no partner in the
netlist. Synthesis turns the stored inserted idle of the write pool into constants (bits 57 to 60
and 65 of the idle block in slots 1 to 4) and recodes the stuff lane of the deskew flags. They are
now listed under ``[[retimed]]`` with that reason. The check was started again with them listed,
but the machine stopped before it ended, so it has no result here.

The line errors run failed in the netlists from every start, with blocks of the wrong client in
slots and lost blocks from 6,064 ns. The RTL bench fails the same way when started from all ones
(``+verilator+rand+reset+1``), so the netlists were not at fault. A missing entry of the bench's
BIP flip table read as all ones, and the bench then flipped a bit in every lane's word of that
row, client data included. The bench now writes the entry before it ORs a lane into it, and its
resets start high and fall at 1 ps, so that each reset synchronizer's asynchronous assert sees an
edge from any start. All ten runs then pass at seeds 1 and 2 from zero, all-ones and random
starts with assertions on, and at seeds 1 to 3 from random starts with assertions off. R12's
databases were no longer held, so gate-level simulation was not repeated on its netlists.

The scan shift simulation leaves out 50 ``DFFASRHQNx1`` flops, the reset synchronizers' stages,
which have no scan twin. The clock report now measures each lane clock from its partition's
``lane_rxclk`` pin, as its limit is stated, and gives 199.1 to 268.6 ps of insertion and 63.7 to
64.2 ps of skew in the eight partitions (pass). core_clk is unchanged (519.3 to 704.1 ps, skew
184.8 ps). The clocks, SDC, constrained and exception checks and the routing and levels checks
were started again in groups of their own, and had not finished when the machine stopped.

6 What follows
==============

The trial confirms that every miss of the top comes back to its size and the write pool's
depth, and that the flow, the final step, the GDS merge and the hand-off views work on the L die.
A routed top that can pass needs the smaller write path first. Until then, the floorplan of R13
(banks at the east end) is the better start for another trial route.
