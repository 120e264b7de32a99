=========================
Rainier-DMP Design Review
=========================

1 Findings
==========

The plan was reviewed against the requirements alone, before design work began, by working
concrete cases through it step by step. Rows R1 to R10 are the faults found there. Rows S1 to S5 are
the faults found when the plan to redesign the top's core for 1.25 GHz was reviewed the same way,
before its RTL. Rows T1 to T10 are the faults found when the specification changed for that
redesign (sections 3.7, 6.10, 11.4 and the elastic-buffer overflow and stopped-clock text of
sections 3.2, 3.3, 5.2 and 5.3) was reviewed the same way, before the rebuilt units joined the top.
Rows C1 to C15 are
cases found later, when the block buffer, the IR-drop budget, the AHB reset, the registers, the top's placement, its clock and
ports, its scan clock and the gate-level and random-start simulations were worked out in detail, and they are kept in the same form. Each fix is part of the specification. The table gives
the failing case, its severity, the fix or the reason for none, and the test or run that covers it.
The run names are those of the specification, section 10.2.

On the current RTL every run of the top-level testbench except ppm_plus and ppm_minus passes at its
default seed, and no run fires the 12-cycle assertion. Clients of one or two slots, whose lead
wanders over nearly the whole window that four visits give, are held by their lead since the
held-lead rule was built (row R4). The long ppm runs still lose blocks of such clients and of
clients of three to six slots (run R34). cal_switch passes at seeds 1
to 30 since the pacing correction limits a cut of the predicted pool content to the lowest content
still predicted. The figures are in the specification, sections 11 and 12.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With all 80 slots in use each bank must write one block per cycle, the whole of its write
       port. Rows of up to eight blocks arrive 0.658 times a cycle, so write queues backed up for 4 to
       32 cycles, deskew read to bank write reached 15 to 39 cycles, and a slot could be read before
       its block was written.
     - high
     - Arrivals are made smooth before the bound starts. The deskew control holds a row while the
       queued and predicted blocks pass the pacing limit, so the backlog waits in the deskew RAM.
       Chunks are 8 bytes, the overhead is spread, and the arm bus is unregistered to give the queue
       three cycles.
     - Cycle model. RTL assertions of the 12-cycle bound and of no read before write. Runs workload
       and worst_calendar, which pass.
   * - R2
     - A client owning TS 0 to 15 and the first slot of each read group had all its slots in bank 0
       of a static slot-to-bank table. Its chunks arrived in four consecutive rows, about 31 blocks
       in 6 cycles for one bank, and waits reached 27 to 74 cycles.
     - high
     - The static table is replaced. Each read row has a bank permutation, and the bank of a block is
       chosen when it is written, by a one-cycle matching over a shared write pool, so no slot is
       tied to a bank.
     - Cycle model, firstpos calendar (no underflow, latency 12 to 13 in the model's count). Run
       worst_calendar, which passes.
   * - R3
     - Idles inserted at the read side put a two-slot client's blocks out of order. An idle sent in
       place of b2 in slot A let slot B send b3 before b2.
     - high
     - Idles are inserted and deleted only at placement, so each slot keeps its order.
     - Run ppm_minus with a two-slot client, checking order and that only idles between frames are
       added.
   * - R4
     - With 16-byte chunks a one-TS client received one chunk every 20 rows, about 30 cycles, against
       a read every 16 cycles. Its fill swept all four entries each frame, and a delete near a peak
       led to underflow in mid-packet.
     - high
     - Chunks are 8 bytes, so the client receives about one block every 15 cycles. The overhead rows
       and fixed stuff are spread, and insert and delete use the middle fill of each calendar
       period. That count rule still let a one-slot client's lead leave its window, so clients of
       one or two slots are held by their lead (centred start, held least and greatest lead,
       specification, sections 4.4 and 11.6). At full load a larger client inserts only at a low
       fill while the deskew holds rows, because its idles there take lead from every other client.
     - Runs ppm_plus, ppm_minus and worst_calendar with one- and two-slot clients, which pass at
       their default seeds. The long ppm runs still lose blocks (run R34).
   * - R5
     - A write in the first cycle after ``hresetn`` rose was completed with OKAY while a release
       synchronizer still held the slave in reset, so it was lost. A reset asserted during a data
       phase let an unreset ``ahb_hreadyout`` complete the write while the registers loaded their
       reset values.
     - high
     - ``hresetn`` is used directly as the bus's synchronously released reset, so the registers
       leave reset at the edge at which the bus does. A reset clears the request flops, so a data
       phase open at the assertion is abandoned and changes nothing (row C8). ``flexe_valid`` is 0
       while the core is in reset.
     - Run reset_ahb, with a write and a read in the first cycle after the release and a reset
       asserted during a data phase.
   * - R6
     - A core reset alone cleared the elastic-buffer read pointer while the lane side went on
       writing. After the release the reader saw stale entries, sometimes a stale marker, and deskew
       could lock onto it with the lane out of place.
     - medium
     - Each elastic buffer is reset as a pair. Both pointers stay at zero until both sides are
       released, words are dropped until the first marker, and each marker is checked after
       alignment.
     - Runs reset_core and reset_lane in mid-traffic, with no corrupted block delivered.
   * - R7
     - A calendar switch that also changed the banks of slots left a client reading another slot's
       old blocks, and blocks queued for the old bank were lost.
     - medium
     - A switch changes only the owner of slots. Banks belong to read rows and are chosen per block,
       so unchanged clients keep their entries and their blocks in the write pool. Clients whose slot set changes are
       flushed and restart.
     - Run cal_switch, in which slots change owner and unchanged clients lose no block.
   * - R8
     - At depth 20 the pointers count modulo 40, and the reflected Gray codes of 39 and 0 differ in
       three bits, so a synchronizer could capture a code that was never sent and the core could
       read unwritten entries.
     - medium
     - The depth is even and the pointers use a Gray sequence from the middle of the reflected code,
       which changes one bit at the wrap.
     - Partition test stepping the pointers through a full cycle at the chosen depth of 24, and the
       partition testbench at that depth.
   * - R9
     - A rectangular die with the notch blocked handed off a square LEF that overlapped the PCS, with
       the lane pins inside the square behind the block's obstruction.
     - medium
     - The die is a true L polygon and the rectangular die is not used. The hand-off LEF gives the
       L as its OVERLAP shape with no obstruction in the notch. The lane pins lie on the notch edges.
     - Floorplan check of pin sides and outline on the placed design and the hand-off LEF.
   * - R10
     - Muxing the top's core_clk at its port needed a second trunk and lost about 250 ps of common
       path, about 25 ps of setup and 11 ps of hold pessimism.
     - low
     - One raw trunk runs to a tap near the inner corner, where the top's scan-clock mux sits.
     - Insertion and skew script over both levels.
   * - C1
     - With a static bank table, blocks of several clients in one row could all need one bank, more
       than its queue bound allowed even with empty queues, so a paced row was never issued and the
       deskew stalled.
     - high
     - Per-read-row bank permutations replace the static table, which removes the deadlock. Banks
       are matched at write time from a shared write pool, and pacing counts the blocks of a row,
       lock-settled clients and marked idle inserts included, against the predicted pool content
       (PACE_LIMIT). The bound holds in every run. The write pool (58,648 generic cells) is far
       larger than the top's size budget allows, and no smaller write path judged in the cycle
       model and the bench kept the bound and the throughput (specification, section 12.2), so the
       size of this fix is still open.
     - Cycle model, interleave calendar (no deadlock with the pool, deadlock with the static table),
       and its orders report of the smaller write paths. Run workload (4.9994 blocks a cycle, no
       block lost, no pool wait over 4 cycles). Run worst_calendar, which passes.
   * - C2
     - At +20 ppm and full load the banks write only as fast as the output reads, so the fill cannot
       rise. Idles were then never deleted, the excess stayed as held rows, and the deskew RAM
       overflowed.
     - high
     - An idle between frames is also deleted while the deskew backlog flag is set, and no idle is
       inserted then. The flag is the registered AND of the partitions' ``dsk_backlog`` flags, each
       set above 32 unread words.
     - Backlog report of the cycle model (without the flag the backlog passes the 45-word margin,
       with it the backlog is held). Run ppm_plus, which passes.
   * - C3
     - A client that ran empty had no defined output, and a client that restarted could place blocks
       out of order.
     - medium
     - Slots of a client that is not running, or whose entry is empty, carry error blocks. Blocks are
       placed in read order, so a restart begins at the slot that will hold its oldest block.
     - Runs reset_lane and cal_switch, which pass. A client restarted by an apply waits for the new
       TS map and calendar, so its blocks are not cut with one TS set and placed in the other's
       slots.
   * - C4
     - The top's IR-drop budget left out the current of the partitions, so the top's analysis
       understated the drop at the partition supply pins.
     - medium
     - The top's IR analysis loads each partition with its full measured power, its SRAM included.
     - The top's sign-off IR check, which has not been run, because the top has not been
       placed.
   * - C5
     - An AHB write whose address phase fell while ``hresetn`` was low was reported complete and
       lost.
     - high
     - Replaced by the fix of row C8. AHB-Lite requires the master to drive IDLE during reset, so
       such a phase is a protocol error of the master. The block takes no address phase during
       reset and reports none complete, since ``ahb_hreadyout`` is high without a data phase.
     - Run reset_ahb, with an address phase presented during the reset that must change nothing.
   * - C6
     - The partition's lane registers sit behind its own lane clock tree (about 200 ps), while the
       lane inputs have a minimum input delay of 0 at the top's ports. Each ``lane_rxdata`` pin then
       needs 85 to 151 ps of hold at FF, which the top can only pay with delay cells on all 512
       nets (1,803 hold buffers on a stub top).
     - medium
     - Fixed in the constraints. The partition times ``lane_rxdata`` against the lane clock at its
       pin with a minimum input delay of -60 ps and pads these inputs itself, behind its own lane
       tree. The top keeps each lane clock within 60 ps after its data at the partition pins and
       needs no delay cells on the lane nets.
     - Hold at both corners in the partition's sign-off (run R6); the top's hold at FF is not yet
       run on the real top.
   * - C7
     - The partitions' scan ports keep 400 ps func budgets, but the east-edge test pins lie up to
       300 um from the far partitions, so ``scan_in[5]`` into ``u_lane_2`` misses by 118.8 ps on a
       stub top.
     - low
     - Fixed in the constraints. The top ports of the partitions' core chains get 100 ps func
       budgets, derived from the 800 ps period, the partition's 400 ps and the route across the
       die (specification, section 6.10).
     - The top's func timing, not yet run on the real top (run R5 measured the miss on a stub top).
   * - C8
     - ``ahb_hreadyout`` is ``hresetn`` AND the registers' ready, so a combinational path runs from
       the reset input to the ready output. The AHB port budgets (input at 1.0 ns, output required
       1.0 ns before the edge, 2.0 ns period) leave that path no time, and it misses hclk by 622 ps
       in the top's trial placement.
     - medium
     - ``ahb_hreadyout`` is driven from the request and ready flops alone, which ``hresetn`` clears,
       so it is high during reset, as AHB-Lite requires of a slave. The address phase is no longer
       captured during reset (row C5 changes with it).
     - Run reset_ahb. In R10's placement (ideal clocks) no failing hclk path ends at
       ``ahb_hreadyout``. hclk still misses there, by 316 ps placed and 509 ps after the global route (run R10),
       on the registers' map fetch.
   * - C9
     - ``test_mode`` selects the clock muxes and enters all eight partitions. The flow holds it by
       case analysis, so neither port buffering nor repair_design touches it, and its twelve loads
       across the die hung on one wire from the east edge, 4,953 ps of slew at the core clock mux
       after the top's global route.
     - medium
     - A strong buffer beside each load, joined two at a time up to a buffer at the port, and the
       case analysis lifted for the placement repair, which then buffers the tree's long wires
       (``flow/common/test_input_trees.tcl``).
     - Run R9 found it. On R10's placement, with that repair, every load sees 8 to 44 ps. In run
       R13, through placement, clock tree and global route, one ``test_mode`` buffer input is left
       over the slew limit (333.7 ps against 320 ps), besides the mux select of row C12.
   * - C10
     - The registers fetched map and threshold words in the address phase, from ``ahb_haddr``
       through the map rotation and a 30-word mux into a register. That path lay inside the AHB
       input budget of 1,000 ps and missed hclk by 509 ps after the top's global route (run R10).
     - medium
     - The words are read in the data phase from the registered address, with the rotation of
       that cycle, so the input budget ends at the address flops. Reads keep their one wait cycle.
     - Runs registers and reset_ahb (all 23 bench items pass, same 4.9994 blocks per cycle). hclk
       passes by 242.5 ps after the global route of run R13.
   * - C11
     - The placement repair buffered ``scan_clk`` as a data net, seven partition pins on one buffer
       and the eighth with both clock muxes behind a chain of three. The tree builder found no
       register behind the partition pins and left the net, so the partitions saw 974 ps of slew
       in shift (run R9).
     - medium
     - The clock tree step takes those buffers out and builds a trunk beside the core_clk trunk,
       with one branch to each arm's four partition buffers (``flow/dmp_top/pre_cts.tcl``).
     - Run R13: no slew violation on ``scan_clk`` after the global route.
   * - C12
     - The clock tree step moves the core_clk mux's AO22 to the tap, but left its select inverter
       near the east edge, so the inverter drove the AO22 over 200 um with 455 ps of slew after
       the global route (run R13).
     - low
     - The inverter is placed beside the AO22 and the ``test_mode`` buffer that drives it half way
       to it.
     - Sessions on R13's clock tree database with placement-estimated wires: 29 ps at the AO22,
       119 ps at the inverter, 125 ps at the buffer. Not yet through a whole run.
   * - C13
     - In shift the ten ``scan_clk`` legs (the two clock muxes' scan inputs and the eight
       partition buffers) reached their loads 498 to 947 ps after the port. Shift hold from the
       partitions' status pins into the top's flops then missed by up to 328.6 ps on R13's clock
       tree database, and the hold repair needed 6,463 buffers (1.2% of the area).
     - medium
     - A step after the clock tree delays every leg to the latest one with strong buffers, from
       the partition view's own ``scan_clk`` latency, before the shift hold repair
       (``flow/dmp_top/shift_balance.tcl``).
     - On R13's clock tree database the legs then lie within 990 to 1,002 ps, the repair starts
       from -69.1 ps and inserts 2,281 buffers.
   * - C14
     - The line errors run failed in gate-level simulation of run R12 from every start. The
       bench read a missing entry of its BIP flip table, whose value a simulator may start at all
       ones, and so flipped client bits in every lane. Its resets also fell at time 0, where a
       simulator that starts the net low sees no edge.
     - low
     - The bench writes the entry before it ORs a lane into it, and its resets start high and
       fall at 1 ps.
     - All ten top runs at seeds 1 and 2 from zero, all-ones and random starts (RTL, assertions
       on). Not yet repeated on a netlist.
   * - C15
     - The partition bench's resets run failed at 1.2 ns from a random start at Verilator seeds
       3, 7, 13 and 16 (status outputs high during the core reset), because its resets also fell
       at time 0.
     - low
     - The partition bench's resets start high and fall at 1 ps, as the top bench's do (C14).
     - All seven partition runs at seeds 1, 3, 7, 13 and 16 from zero, all-ones and random
       starts (RTL).
   * - S1
     - Offer and accept rounds in which every bank takes one acceptance into its earliest open
       slot degenerate to one round, and with one common priority key all open banks accept the
       same most urgent block. A small model gave 2.9 blocks a cycle against 5.0 for the banks in
       turn, and 4.94 with a second acceptance per bank.
     - high
     - The replacement must match the banks in turn in the cycle model at full load over every
       calendar, +20 and -20 ppm and 30 seeds. The known failure forms are avoided.
     - Cycle model, section 11.4: at 30 seeds no form without a chain over the banks matches the
       banks in turn (with the pacing counting granted blocks, offers with two fills per bank put
       3,941 blocks over the bound with 758,072 underflows, against 346 and 89,200). The choice is
       open, and the bench at seeds 1 to 30 has not been run on a new scheduler.
   * - S2
     - A slot search made before the block types are known cannot be corrected. At +20 ppm with
       the backlog flag set, a single80 client deletes six idles after a terminate in row r, so
       rows r+1 to r+4, searched from the old pointer, put their blocks six slots too far and six
       slots are read empty.
     - high
     - Each block's rank within its client is computed in the front pipeline, the insert and
       delete decisions move to the extraction stage, and the slot is looked up one stage later
       from the client's pointer and the rank, in the one-cycle per-client loop.
     - Not yet covered. A bench run and a model case with several idles of one client deleted in
       one row at full load, and the unit timing gate on the slot lookup, are to follow the
       placement RTL.
   * - S3
     - One parallel priority selection costs about 450 ps and the eligibility update about 0.4 ns
       (run R8), so keep, release, slot choice and a second acceptance in one round exceed the
       450 ps loop rule.
     - high
     - The free set is kept per read row so that the update is a decode, and the scheme is chosen
       only after one scheduling round and its update are timed alone.
     - The unit timing gate (run R21) times the present pool at -637.4 ps. One round of K read
       rows in turn, sketched and timed alone, misses by 493 ps with K = 1, 981 ps with K = 4 and
       1,389 ps with K = 6 (specification, section 3.7). No other form's round has been
       synthesized.
   * - S4
     - With flop-driven bank data pins the 45-way payload select (390 ps) either joins the
       scheduling round (about 0.94 ns) or takes a cycle that the 12-cycle table does not have.
     - medium
     - Bank address and enable come from flops, and the data pins through the payload select
       alone with its select registered, timed at +213 ps without wires in run R8. The latency
       table counts the registered select as the first round's cycle.
     - Cycle model, section 11.4, which writes every block one cycle after its grant. The unit
       gate on the bank pins is to follow the scheduler's RTL.
   * - S5
     - A cell ceiling of twice the corrected estimate (214,000) passes the present top (175,950
       as the sign-off counts it), although that top does not fit the derived L, and the units
       kept already come to about 107,000 cells before a new scheduler.
     - medium
     - The ceiling stays at twice the estimate, as for the partition, and the area is held by the
       outline, whose die-area goal joins the limits from the first synthesis of the redesigned
       top. The redesign must save in the front, the block buffer and the registers what the new
       scheduler adds.
     - The size check against the new ceiling. The die-area goal and the floorplan check of
       utilization wait for the first synthesis of the redesigned top.
   * - T1
     - With the write select registered, a block that enters at E6 and is granted in round 5 has its
       payload read in the cycle ending at E12, while the row entering five cycles after it writes the
       same payload set at E11. The bank then writes the later block's payload in place of the earlier
       one, with no error.
     - high
     - The rebuilt pool keeps six payload sets, or writes the payloads one cycle after E6 so that five
       sets still suffice (specification, section 3.7).
     - Not yet covered: the scheduler's RTL is not written. The interim placement, which enters the
       pool at E6 and writes in the grant cycle by E11, reuses a set at E11 after its last read in the
       same cycle, as before.
   * - T2
     - With entry at E6 and the latest write at E12, the first read that is safe is seven cycles after
       entry. With LEAD_MIN left at 6, a block granted in round 5 is written in the cycle in which its
       slot is read.
     - high
     - LEAD_MIN becomes 7, counted from E6, with the registered write select (section 3.7). This
       narrows a one-slot client's lead window to 7 to 63 cycles.
     - Not yet covered: the RTL assertion of no read before write, once the registered select is
       built.
   * - T3
     - The stage table gives the scheduler five rounds. The banks in turn with a registered select
       fail the bound or lose blocks in the model under both pacing counts, the round is a one-cycle
       loop that no pipeline stage elsewhere shortens, and no front stage is spare (the two lightest
       together would leave about 70 to 110 ps).
     - high
     - None within the present plan. A scheduler must be shown in a model that paces as the RTL does,
       with absolute figures (section 3.7). Five banks of 64 x 64 with one write port each have no
       spare write rate at full load.
     - Open. With the RTL's pacing in the cycle model (section 11.5, 360 runs a form), the banks
       in turn with a registered select put 7 blocks over the bound and lose 636 (late placements
       on blocks8x10, oneslot and the random calendars), and the closest shorter form, six read
       rows choosing in turn, puts 255 over the bound and loses 849. No form meets the absolute
       figures of section 3.7.
   * - T4
     - The rule to choose a scheduler named a reference that itself fails the bound, named no metric
       and no pacing count, and called the candidate-list form chainless although its banks resolve in
       turn.
     - medium
     - A form is judged on absolute figures: no block over the bound, no lost block and at least 4.99
       blocks a cycle on every calendar of the model at both rates and 30 seeds, in a model that paces
       as the RTL does (section 3.7).
     - Specification 3.7 as changed. The comparison itself is open (T3).
   * - T5
     - A pacing formed over two cycles with an error in the direction that holds a row has no bound on
       that error. Counting the 0 to 5 granted blocks in the model is such an error, and it cost
       89,200 underflows and 6,714 lost blocks over 360 runs.
     - medium
     - The pacing's extra cycle must be carried forward exactly, or with a stated bounded error that
       the model and the bench show loses no block.
     - The rebuilt pacing (specification, section 4.5) cuts at most five blocks less than the exact
       rule in one cycle and takes the rest later. Every top bench run passes with its assertions,
       the workload keeps 4.9994 blocks a cycle with the same rows issued, and the other runs hold
       at most 15 more cycles (seed 1). Not yet shown in the model or at seeds 1 to 30.
   * - T6
     - Without the packing stage, rows reach the rate adapter one cycle earlier, so FRONT_LATENCY,
       LOCK_SETTLE, the flush after a lane reset and LANE_RESET_LATENCY move by one, and a pacing left
       at the old latency credits five blocks of drain that have not happened.
     - medium
     - Every derived parameter and the interface constant are re-derived with the placement change, or
       the flush is delayed so that the port timing stays.
     - Open until the placement change lands. The reset_lane run checks the lane reset latency to the
       edge.
   * - T7
     - A lane reset begun and ended while that lane's clock is stopped resets only the core side,
       which then reads the stale entries, parks on a stale marker and shows the old lock. If the
       other lanes park on the same MFAS within 256 frames, the deskew aligns on it and the healthy
       lanes report deskew overflow until the clock returns. No client block is corrupted, because the
       stale rows fall in the discarded first frame.
     - medium
     - None in this redesign: the partition's RTL is frozen and signed off. The fix is to bring the
       lane side's own reset into core_clk and hold the core side's read pointer, parking and lock at
       zero until the lane side is seen out of reset.
     - Stated in sections 5.2 and 5.3 and checked as stated by the clock_stop runs of both benches,
       which stop every lane together and so do not reach the alignment on a stale marker.
   * - T8
     - The payload select into the bank data pins was timed at +213 ps without wires (run R8), below
       the +250 ps each unit must show, and six payload sets (T1) make it wider.
     - low
     - One more register stage in the payload path, or the select held to the whole top's +200 ps
       before placement, decided with the scheduler's RTL.
     - Open.
   * - T9
     - Section 11.4 said that the registered turn form loses exactly the blocks of the immediate form,
       but its table has no lost-block column for that count; only the underflows agree.
     - low
     - The sentence states the underflows (1,030).
     - Specification 11.4 as changed.
   * - T10
     - One client can be placed nine blocks in a cycle, eight of the row and an inserted idle, while
       section 4.3 counted the writes of a cycle as 0 to 8.
     - low
     - Section 4.3 counts 0 to 9. The RTL's count of nine items already has four bits.
     - Specification 4.3 as changed.
