=========================================================================
R18 dmp_top synthesis at the frozen RTL: equivalence, RTL and gate checks
=========================================================================

The top of the frozen RTL (commit c7a9ad8) was synthesized in an empty build folder against the
partition's clock-tree views (``make top-synth LANE_VIEW_SOURCE=4_cts FLOW_THREADS=4``, from commit
cf403a1), so that the sign-off checks of logic could run on a netlist of this RTL. No routed
database of the top is held, so the checks were pointed at the flow's first database
(``1_synth.odb``, the synthesized netlist with its flops swapped for scan flops) through a
configuration that differs from ``signoff/dmp_top.toml`` only in ``files.odb``. It was not
committed.

1 Synthesis
===========

Synthesis took five minutes and gave 196,137 cells and 38,258 um2 with partitions and banks, as in
runs R13 and R15. The scan swap replaced 20,094 flops.

2 Sign-off of the logic
=======================

The tool's lines were::

    PASS  equiv        6 of 6 items passed, 68 s
            note: compared only with scan_en = 0
    OPEN  rtl          0 of 1 items passed, 1687 s
            error run: nothing behind [[retimed]] changed in the random cycles
            (u_block_buffer.g_bank[4].u_ram.u_macro/wdata_in[57], ... and 62 more);
            check the design's clocks and each reset's level
    FAIL  gatesim      20 of 21 items passed, 512 s
            fail pending/*: nothing fails under the pending row dmp_top:gatesim: remove the row

Equivalence here compares the synthesized netlist with its scan-swapped database, not with a
routed netlist. The gate-level simulation ran the bench of commit 32275d0 (with the core clock
stalls of the reset_core run) on both netlists, and all ten runs passed from seeds 1 to 3 and from
all ones. Its only failure is the pending row, which stays, because the committed configuration
names the routed database, which is not held.

The RTL check compares the netlist with the RTL register by register. Where synthesis has replaced
registers, those listed under ``[[retimed]]`` are judged by 64 random runs, which must move some of
what they feed. The 20 write-pool payload bits that hold the inserted idle and the two recoded bits
of the deskew flags' stuff lane feed the banks' write data and the deskew tags only once a block
has entered the write pool, which needs a lane locked on its frame markers and configured clients.
Random inputs never reach that state, so the check cannot serve this design, and its pending row
now starts with ``tool:``.

3 Lockstep check
================

A check of the project's own stands in (``make retimed-check-top``, ``scripts/retimed_check.py``):
the synthesized top runs beside the RTL in one simulation, both driven by the workload run of the
top bench at seeds 1 to 4, with the lane RTL inside both. Once a core cycle it compares every
bank's write enable, and its address and 66 bits of data when it writes, the deskew tags of every
valid row and every top output. It fails on the first difference, and also unless inserted idles
were written from pool slots 1 to 4 and rows were stuffed on two different lanes. On the netlist of
this run it printed::

    RETIMED CHECK PASS 4 seeds, 68876 cycles, 37 idle write cycles, 622 stuffed rows

The idle writes came from pool slots 0 to 4 (11, 6, 6, 5 and 9 cycles), and the stuffed rows fell
on lanes 3 (312) and 7 (310), the only stuff lanes that the stuff phase gives. A netlist with bit
57 of bank 0's write data inverted on inserted idles passed seed 1, which wrote no idle to bank 0,
and failed at seed 2 (cycle 5,374). A netlist with an inverter on the D input of
``flags_stuff_lane[2]`` failed at cycle 3,142 on the first stuffed row. A missing netlist fails the
check. The build takes about four minutes and each seed about 30 seconds, with three threads.

The check covers the workload at 0 ppm only, where each seed inserts between 2 and 16 idles, and it
counts the idle writes per pool slot, not per bank or bit. Slot 0's idle payload also has no flops
in the netlist; it is compared and counted but not listed under ``[[retimed]]``.
