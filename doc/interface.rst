===================================
Rainier-DMP Interface Specification
===================================

1 Interfaces
============

Rainier-DMP is seen by the chip at four interfaces. Eight SerDes lanes bring the OTUC4 on their
recovered clocks, the FlexE output sends five 66b blocks per core cycle to the FlexE shim, an
AHB-Lite slave on hclk holds the configuration, status and counters, and the clock, reset and test
ports complete the block. The lane partition ``dmp_lane`` is a hardened block inside ``dmp_top``,
and its ports are specified in section 10 so that it can be verified alone.

The line format, the block buffer and the internal behaviour are given in the specification. Port
timing budgets are derived in the specification, section 6.10.

The symbols used in this document are defined below.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Symbol
     - Meaning
     - Value
   * - FLEXE_LATENCY
     - Core cycles from the core_clk edge that samples ``flexe_cal_start`` high to the edge that
       launches read group 0 on ``flexe_data``.
     - 3 core cycles
   * - Status delay
     - Longest time from a core event, or a change of core state, to its register bit or count.
     - 32 hclk cycles
   * - Reset synchronizer release
     - Rising edges of the domain's clock from the rise of ``core_rst_n`` or ``lane_rst_n[i]`` to
       the end of the reset inside the block.
     - 2, or 3 when the rise falls within the synchronizer's setup window
   * - LANE_RESET_LATENCY
     - Rising edges of core_clk from the fall of ``lane_rst_n[i]`` to the edge that launches the
       first error blocks on ``flexe_data``, counting the first edge after the fall as edge 1.
     - 10, or 11 when the fall comes within the setup window of the first edge


2 Top-level ports
=================

The ports of ``dmp_top`` are listed below. Inputs marked asynchronous are synchronized inside the
block.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 18 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 1.25 GHz.
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - Core reset, active low.
   * - lane_rxclk
     - in
     - 8
     -
     - Recovered clock of each lane, 822.3 MHz +/-20 ppm.
   * - lane_rst_n
     - in
     - 8
     - asynchronous
     - Reset of each lane, active low.
   * - lane_rxdata
     - in
     - 512
     - lane_rxclk[i]
     - Lane i in bits [64i+63:64i], bit 63 first in time.
   * - hclk
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz.
   * - hresetn
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, asserted asynchronously and released synchronously to hclk.
   * - ahb_hsel
     - in
     - 1
     - hclk
     - Slave select.
   * - ahb_haddr
     - in
     - 12
     - hclk
     - Byte address. Bits [1:0] are not decoded.
   * - ahb_htrans
     - in
     - 2
     - hclk
     - Transfer type.
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - 1 for a write.
   * - ahb_hsize
     - in
     - 3
     - hclk
     - Transfer size. Only 3'b010 (32 bits) is defined.
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - Write data.
   * - ahb_hready
     - in
     - 1
     - hclk
     - Bus ready, from the fabric.
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - Read data.
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - Transfer done.
   * - ahb_hresp
     - out
     - 1
     - hclk
     - Response, 0 OKAY, 1 ERROR.
   * - ahb_irq
     - out
     - 1
     - hclk
     - Interrupt, active high, level.
   * - flexe_data
     - out
     - 330
     - core_clk
     - Five 66b blocks, slot 5g+p in bits [66p+65:66p].
   * - flexe_valid
     - out
     - 1
     - core_clk
     - The output calendar is aligned and ``flexe_data`` carries blocks.
   * - flexe_cal_sel
     - out
     - 1
     - core_clk
     - Active calendar, 0 for A, 1 for B.
   * - flexe_cal_start
     - in
     - 1
     - core_clk
     - Calendar start from the shim, once every 16 cycles.
   * - scan_clk
     - in
     - 1
     -
     - Shift clock, 100 MHz.
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable, 1 in shift mode.
   * - test_mode
     - in
     - 1
     - static
     - Test mode, 1 in shift mode.
   * - scan_in
     - in
     - 18
     - scan_clk
     - Chain inputs. Chains 2i and 2i+1 run through ``u_lane_i``, 16 and 17 are the top's.
   * - scan_out
     - out
     - 18
     - scan_clk
     - Chain outputs, same numbering.


3 Line input
============

Each lane delivers one 64-bit word per rising edge of its ``lane_rxclk[i]``, with bit 63 first in
time and the word boundary at any bit offset. No handshake exists, and a word is taken on each
edge while the lane is out of reset and enabled in LANE_ENABLE. The format of the words is given in
the specification, section 2. Any lane may carry any logical lane, and the lanes may be skewed by up
to 100 ns against each other.

The elastic buffer of each lane overflows only if ``core_clk`` stops while the lanes run, for more
than about EB_DEPTH lane cycles. Each buffer then drops the words that arrive while it is full
(specification, section 3.2), and the lanes keep lock. ``flexe_data`` can carry corrupted blocks until
the next row 0, where the deskew realigns. IRQ_STATUS bit 1 is set within one frame (1,163 ns) and
the status delay after ``core_clk`` returns, bits 0 and 6 are not set, and STATUS[7:0] stays 0xFF.
Each client then restarts once it is block-locked.


4 FlexE output
==============

4.1 Format
----------

Each core cycle carries one read group of the output calendar. In phase g (0 to 15) of the 16-cycle
calendar period, ``flexe_data`` carries slots 5g to 5g+4, and slot 5g+p lies in bits [66p+65:66p].
Within a block, bit 65 is first and bits [65:64] are the sync header. A slot carries the next block of
its client, or the error block {2'b10, 8'h1E, eight 7-bit characters of 7'h1E} when the slot has no
client, its client is not running, or its entry is empty.

4.2 Calendar start and latency
------------------------------

If ``flexe_cal_start`` is sampled high at core_clk edge t, ``flexe_data`` carries group 0 in the
cycle launched by edge t + FLEXE_LATENCY, and group g in the cycle launched by edge
t + FLEXE_LATENCY + g. The shim pulses ``flexe_cal_start`` for one cycle in every 16. A pulse that
falls where the running phase already expects it has no effect. A pulse at another phase realigns
the calendar to it and flushes all running clients, which restart on its next locked block.
The flush takes effect with the new alignment, so the cycle that carries its first group 0 carries
the error block in every slot. Missing pulses have no effect and the phase counter runs on.

4.3 Valid and calendar select
-----------------------------

``flexe_valid`` is 0 while the core is in reset. After the core reset it stays 0 until the first
``flexe_cal_start``, and rises in the cycle that carries the first group 0. It then stays 1 until the
next core reset, including across an AHB reset, a lane reset and a loss of deskew. ``flexe_data``
must be ignored while ``flexe_valid`` is 0.

``flexe_cal_sel`` gives the calendar used for the group being output. It changes only in a cycle that
carries group 0, which is the first cycle read with the new calendar after a switch. It is 0 while the
core is in reset.


5 AHB-Lite slave
================

5.1 Transfers
-------------

A transfer starts with an address phase in which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are 1. IDLE and BUSY transfers get an OKAY response with no wait state. Reads and writes complete
with OKAY after one wait state, apart from the cases below. A write takes effect at the edge that
ends its last wait state.

- An access with ``ahb_hsize`` other than 3'b010 gets an ERROR response and changes nothing.
- A write to a word of the active calendar gets an ERROR response and changes nothing. From a
  switch request until the switch is done or rejected, a write to either calendar gets an ERROR
  response and changes nothing.
- A write to TSMAP, CALA, CALB or THRESH from an apply request until the end of its check is held
  with wait states, and then completes with OKAY (section 7.1). When no other configuration
  transfer is in flight, a write whose address phase ends the CTRL write gets 13 wait states, the
  longest hold. A write to the active calendar, or to either calendar while a switch is
  requested, is held like the others and then gets the ERROR response. Later in a configuration
  transfer writes are not held, because the transfer sends the applied copy and not the registers.
- While ``hresetn`` is low, no address phase is taken and ``ahb_hreadyout`` is 1 (section 9.3).

An ERROR takes one wait state and then the two-cycle ERROR response. In the wait state
``ahb_hreadyout`` and ``ahb_hresp`` are 0. In the first cycle of the response ``ahb_hreadyout`` is 0
and ``ahb_hresp`` is 1, and in the second both are 1. Writes to read-only registers and to undefined addresses are ignored
with OKAY, reads of undefined addresses return 0, and reserved bits read 0. ``ahb_hrdata`` is
defined only in the last cycle of a read data phase.

5.2 Interrupt
-------------

``ahb_irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE. It is driven from a flop and follows a change of
either register one hclk cycle later.


6 Register map
==============

6.1 Summary
-----------

The registers are 32-bit words, little endian, at the byte addresses listed below. Access types
are RO (read only), RW (read and write), W1C (write 1 to clear) and W1S (write 1 to request, reads 1
until done).

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x444D_5001
     - Block identifier.
   * - 0x004
     - CTRL
     - RW, W1S
     - 0x0000_0000
     - Enable, calendar switch and apply.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - Lock, alignment, running clients, active calendar, configuration error.
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0x0000_0000
     - Interrupt events.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - Interrupt enables.
   * - 0x014
     - LANE_ENABLE
     - RW
     - 0x0000_00FF
     - Enable of each lane.
   * - 0x020 + 4c
     - THRESH_c (c = 0 to 7)
     - RW
     - 0x01FF_0000
     - Insert and delete thresholds of client c.
   * - 0x040 + 4i
     - BIP_COUNT_i (i = 0 to 7)
     - RO
     - 0x0000_0000
     - BIP errors of lane i.
   * - 0x060
     - CM_ERR_COUNT
     - RO
     - 0x0000_0000
     - Cm errors.
   * - 0x064
     - UNDERFLOW_COUNT
     - RO
     - 0x0000_0000
     - Cycles with a lost block.
   * - 0x068
     - INSERT_COUNT
     - RO
     - 0x0000_0000
     - Idles inserted.
   * - 0x06C
     - DELETE_COUNT
     - RO
     - 0x0000_0000
     - Idles deleted.
   * - 0x100 + 4w
     - TSMAP_w (w = 0 to 9)
     - RW
     - 0x0000_0000
     - Client of TS 8w to 8w+7.
   * - 0x200 + 4w
     - CALA_w (w = 0 to 9)
     - RW
     - 0x0000_0000
     - Client of slot 8w to 8w+7 in calendar A.
   * - 0x300 + 4w
     - CALB_w (w = 0 to 9)
     - RW
     - 0x0000_0000
     - Client of slot 8w to 8w+7 in calendar B.

6.2 CTRL
--------

The fields of CTRL are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 8 58

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [0]
     - enable
     - RW
     - 0
     - 1 lets the core place blocks. While it is 0, all clients are held flushed and all slots
       carry the error block. The lanes, the deskew and the block lock keep running.
   * - [1]
     - cal_switch
     - W1S
     - 0
     - Writing 1 requests a switch to the other calendar at the next calendar start. Reads 1 until
       the switch is done or rejected. Writing 0 has no effect.
   * - [2]
     - apply
     - W1S
     - 0
     - Writing 1 checks the configuration and copies the TS map, the thresholds and the inactive
       calendar to the core. Reads 1 until the copy is acknowledged or rejected. Writing 0 has no
       effect.
   * - [31:3]
     - reserved
     - RO
     - 0
     -

6.3 STATUS
----------

STATUS is a snapshot of the core state, no older than the status delay. Its fields are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Function
   * - [7:0]
     - lane_lock
     - Marker lock of each lane.
   * - [8]
     - deskew_aligned
     - The eight lanes are aligned and rows are being read.
   * - [15:9]
     - reserved
     -
   * - [23:16]
     - client_running
     - Client c is running (bit 16+c). A client of one or two slots reads 0 while it is observed
       before its start (specification, section 4.4).
   * - [24]
     - active_calendar
     - 0 for A, 1 for B. Changes when a switch is done.
   * - [26:25]
     - reserved
     -
   * - [27]
     - cfg_error
     - The last apply or switch was rejected. Cleared by the next accepted apply or switch. Set or
       cleared in the hclk domain when the check ends.
   * - [31:28]
     - reserved
     -

6.4 IRQ_STATUS and IRQ_ENABLE
-----------------------------

Each bit of IRQ_STATUS is set by its event and cleared by writing 1 to it. IRQ_ENABLE has the same
layout and enables each bit onto ``ahb_irq``. The events are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Event
     - Set when
   * - [0]
     - lane lock lost
     - The marker lock of a lane enabled in LANE_ENABLE drops.
   * - [1]
     - deskew lost
     - The deskew alignment drops.
   * - [2]
     - client lock lost
     - The block lock of a running client drops. A client that an apply, CTRL.enable or
       ``hresetn`` has flushed is no longer running when its lock drops.
   * - [3]
     - BIP error
     - A lane reports a BIP-8 mismatch.
   * - [4]
     - Cm error
     - A Cm field fails its check.
   * - [5]
     - underflow
     - A block is lost in a cycle (the cases of section 6.7, UNDERFLOW_COUNT).
   * - [6]
     - deskew overflow
     - A lane's deskew RAM overflows.
   * - [7]
     - cfg rejected
     - An apply or switch is rejected.

6.5 LANE_ENABLE
---------------

Bits [7:0] drive the lane enable of each partition, reset 0xFF. A lane whose bit is 0 searches for no
marker, writes nothing into its elastic buffer and reports no lock. Clearing a bit does not set
IRQ_STATUS bit 0, however soon the bit is set again. All eight lanes are needed for alignment, so
clearing any bit stops the traffic of all clients, which sets bits 1 and 2 when clients were running.

6.6 THRESH_c
------------

The thresholds of client c are listed below. They are used by the core after an apply. For a client
of three or more slots they are counts of blocks, compared with the middle fill of the last
calendar period (specification, section 4.3). For a client of
one or two slots in the active calendar they are leads in cycles, compared with the held least and
greatest lead of its blocks (specification, section 4.4).

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [8:0]
     - insert
     - RW
     - 0
     - An idle may be inserted while the middle fill, or the held least lead, is below this value.
   * - [24:16]
     - delete
     - RW
     - 0x1FF
     - An idle may be deleted while the middle fill, or the held greatest lead, is above this
       value.

The reset values disable both. For a client of n slots, the planned values are 2n and 3n blocks,
and for a client of one or two slots 9 and 61 cycles. Software programs the values that suit the
client's size in the calendar that will be active, since the core chooses the rule by that size.
The deskew backlog deletes an idle of a client of three or more slots only while its middle fill
is not below its insert value (specification, section 4.4).

6.7 Counters
------------

The counters are kept in the core and read through the snapshot. They have no core reset, so they
keep their values through ``core_rst_n``. After ``hresetn`` they read 0, and the first configuration
load into the core clears the core's counts, so no count from before the reset is read. A read does
not clear them. Each read returns all bits of one counter from
one core cycle. Their widths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Counter
     - Bits
     - At its limit
   * - BIP_COUNT_i
     - [15:0]
     - Saturates at 0xFFFF.
   * - CM_ERR_COUNT
     - [15:0]
     - Saturates at 0xFFFF.
   * - UNDERFLOW_COUNT
     - [15:0]
     - Saturates at 0xFFFF.
   * - INSERT_COUNT
     - [31:0]
     - Wraps to 0.
   * - DELETE_COUNT
     - [31:0]
     - Wraps to 0.

UNDERFLOW_COUNT counts the core cycles in which a block is lost. A block is lost when a running
client's slot is read empty after its first block (an underflow), when a block cannot be placed in
time, when a block is discarded because its slot entry is still occupied, or when a placed block
finds the write pool full. Several losses in one cycle count once. The client then restarts.

6.8 TS map and calendars
------------------------

TSMAP_w holds TS 8w+j in bits [4j+3:4j] for j = 0 to 7. CALA_w and CALB_w hold slot 8w+j of calendar
A and B in the same way. Each 4-bit entry is listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Function
   * - [3]
     - valid
     - The TS or slot belongs to a client.
   * - [2:0]
     - client
     - Client number 0 to 7.


7 Configuration and status transfer
===================================

7.1 Apply
---------

Writing 1 to CTRL.apply starts a check in the hclk domain. For each client, the number of valid
TSMAP entries naming it must equal the number of valid entries naming it in the calendar that will
be active. An apply alone checks the TSMAP registers against the core's copy of the active
calendar. When the check fails, cfg_error and
IRQ_STATUS bit 7 are set, CTRL.apply reads 0 and nothing changes.

When the check passes, the TS map, the thresholds and the inactive calendar are copied to the core
through a request and acknowledge pair, with the hclk copy held stable until it is acknowledged. The
core uses the new TS map from the first frame that the deskew control starts after the acknowledge,
and the new thresholds at once.
Clients whose TS set changed are flushed and restart. Clients whose TS set did not change lose no
block. CTRL.apply reads 0 once the first status snapshot taken after the acknowledge reaches the
hclk domain, about 6 to 16 ns after it. The interval from the request to the
acknowledge is a configuration transfer. The reload after a core reset and the transfer of the reset
values after ``hresetn`` are configuration transfers too.

7.2 Calendar switch
-------------------

Writing 1 to CTRL.cal_switch checks the TSMAP registers against the inactive calendar's registers in
the same way. From the request until the switch is done or rejected, writes to both calendars get
an ERROR response. A rejected switch sets cfg_error and IRQ_STATUS bit 7, and CTRL.cal_switch reads 0. An
accepted switch is carried to the core, which builds the slot lists of its copy of the inactive
calendar from the last apply and takes them into use at the next calendar start. When no other
configuration transfer is in flight, ``flexe_cal_sel`` changes 169 to 184 ns after the write (14
hclk cycles to the request, then 177 to 192 core cycles). STATUS[24] and ``flexe_cal_sel`` change,
and CTRL.cal_switch reads 0 once the core reports the switch done. Clients whose slot set changes are
flushed and restart, and the others lose no block. Software applies after writing the inactive
calendar and before switching, or requests both in one write.

7.3 Apply and switch together
-----------------------------

When one write sets CTRL.apply and CTRL.cal_switch, the check uses the inactive calendar, which is
the one that will be active. A rejection cancels both. After an accepted check, the apply is carried
out first, and the switch takes effect at a following calendar start. One configuration transfer
carries both, and the core acknowledges it once the switch is done, so both bits read 1 until then.

7.4 Status and counters
-----------------------

Status and counters cross from the core to hclk through a second request and acknowledge pair that
runs continuously. A read returns the last snapshot, no older than the status delay. An event in
the core sets its IRQ_STATUS bit and reaches its counter within the status delay, and no event is
lost between snapshots.


8 Requests that meet
====================

The outcome of each case in which two requests meet on one address or resource is listed below. A
request is pending while its CTRL bit reads 1. When one CTRL write sets apply and cal_switch while
either of them is pending, each bit is treated by its own row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AHB write to a word of the active calendar.
     - ERROR, the word is unchanged.
   * - AHB write to either calendar from a switch request until the switch is done or rejected.
     - ERROR, the word is unchanged.
   * - AHB write to TSMAP, CALA, CALB or THRESH from an apply request until the end of its check.
     - Wait states until the check ends, then OKAY, or ERROR for a calendar word that is protected
       as in section 5.1.
   * - AHB read of any register during a configuration transfer.
     - Not held, one wait state as for any access. TSMAP, CALA, CALB and THRESH return their
       register contents.
   * - AHB write to CTRL during a configuration transfer.
     - Not held, one wait state as for any access. CTRL.enable reaches the core with the transfer in
       flight if it is written before that transfer copies the registers, and otherwise with the
       next one, at most 29 ns after the acknowledge of the one in flight. With no transfer in flight
       it reaches the core 9 to 11 ns after the write. A 1 in apply or cal_switch is recorded as
       below.
   * - CTRL.apply written 1 while an apply is pending.
     - One apply. The pending one completes and the second request has no effect.
   * - CTRL.cal_switch written 1 while a switch is pending.
     - One switch. The second request has no effect.
   * - CTRL.apply and CTRL.cal_switch written 1 together, neither of them pending.
     - Section 7.3. One check against the inactive calendar, the apply first, then the switch.
   * - CTRL.cal_switch written 1 while an apply is pending.
     - The switch waits until the apply is acknowledged, is then checked, and takes effect at the
       following calendar start.
   * - CTRL.apply written 1 while a switch is pending.
     - The apply waits until the switch is done, and is then checked against the new active calendar
       and copies the new inactive calendar. After a core reset has withdrawn the switch's transfer
       (section 9.2), the apply is checked at once against the new active calendar, copies the new
       inactive calendar, and its transfer carries the switch.
   * - Counter or STATUS read while the core updates it.
     - The snapshot is returned. All bits come from one core cycle.
   * - W1C write of 1 to an IRQ_STATUS bit in the cycle its event recurs.
     - The event wins and the bit stays 1. The other bits written with 1 are cleared.
   * - IRQ_ENABLE write in the cycle an event sets IRQ_STATUS.
     - Both take effect, and ``ahb_irq`` follows one cycle later.
   * - Blocks of several clients for one bank in one cycle.
     - All enter the shared write pool, and the matching grants the bank one block a cycle, blocks
       within one cycle of the wait limit first, then blocks with fewer free banks, then the oldest. None is lost unless the pool is full, and a block that
       finds it full is a lost block (section 6.7).
   * - Several clients eligible for an inserted idle in one row.
     - One idle is inserted, for the client chosen by rotating priority.
   * - Placement and read of one slot entry in one cycle.
     - Does not occur, because a block is placed at least LEAD_MIN cycles before its read. A late
       block goes to the client's next slot and the empty slot is an underflow.
   * - Bank write and bank read at one address in one cycle.
     - Does not occur, for the same reason. The RTL asserts it.
   * - Deskew RAM write and read at one address in one cycle.
     - Does not occur. A word counts as ready from the cycle after its write, and a write that would
       reach the read address is an overflow.
   * - ``flexe_cal_start`` at another phase while a switch is pending.
     - The calendar realigns and all running clients are flushed. The switch takes effect at the
       group 0 of the new alignment.
   * - Calendar switch in the cycle a client starts.
     - The client is flushed if the switch changes its slot set, and continues otherwise.
   * - Apply that changes the TS set of a running client.
     - The client is flushed and restarts. Other clients lose no block.
   * - Loss of block lock, loss of deskew, apply or switch in one cycle for one client.
     - The client is flushed once and restarts on its next locked block.
   * - AHB address phase while ``hresetn`` is low.
     - Section 9.3. Not taken. AHB-Lite requires the master to drive IDLE during reset.
   * - ``hresetn`` asserted during a data phase.
     - Section 9.3. The transfer is abandoned and has no effect.


9 Reset behaviour
=================

Each domain can be reset alone. No port accepts a transfer while the logic behind it is in reset,
and each port accepts one in the first cycle after its reset ends. The reset of ``core_rst_n`` or
``lane_rst_n[i]`` ends at the edge on which its synchronizer releases. An address phase sampled by
the first hclk edge at which ``hresetn`` is high is accepted. The effect inside the block is given in
the specification, section 5.2.

9.1 Lane reset
--------------

The behaviour of the ports during and after a reset of ``lane_rst_n[i]`` alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During reset
     - First cycle after the reset ends
   * - lane_rxdata of lane i
     - Not taken. Lane i reports no lock.
     - The word is taken into the aligner and the marker search starts.
   * - Other lanes
     - Not affected.
     - Not affected.
   * - flexe_valid, flexe_cal_sel
     - Unchanged.
     - Unchanged.
   * - flexe_data
     - Blocks as before up to the cycle launched by edge LANE_RESET_LATENCY - 1 after the fall.
       Error blocks in all slots from the cycle launched by edge LANE_RESET_LATENCY.
     - Error blocks until the lane locks, the deskew realigns and each client restarts.
   * - AHB-Lite
     - Accesses as normal. Within the status delay after the first error blocks, STATUS[i],
       deskew_aligned and every client_running bit read 0, and IRQ_STATUS bits 0 and 1 are set,
       with bit 2 if a client was running.
     - Accesses as normal.

While ``lane_rxclk[i]`` is stopped, as when the CDR has lost lock, the lane side of partition i holds
its state. A reset of ``lane_rst_n[i]`` that begins and ends while the clock is stopped resets only
the core side, which sets IRQ_STATUS bit 0. Once that reset ends, STATUS[i] shows the lock held
before the stop again. Lane i loses lock at the first ``lane_rxclk[i]`` edge, and STATUS[i] reads 0
within the status delay after it.

If ``lane_rxclk[i]`` starts again without a lane reset, lane i resumes with its old lock and word
position, so its later words are out of place. The deskew realigns (IRQ_STATUS bit 1, and bit 6 if a
deskew RAM overflows), blocks can be corrupted until then as in section 3, and the clients restart
once lane i has lost and regained lock.

9.2 Core reset
--------------

The behaviour of the ports during and after a reset of ``core_rst_n`` alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During reset
     - First cycle after the reset ends
   * - flexe_valid
     - 0 from the first core_clk edge after the assertion.
     - 0, and stays 0 until the first group 0 after a ``flexe_cal_start``.
   * - flexe_cal_sel
     - Held at 0.
     - 0 until ``flexe_valid`` rises, then the active calendar.
   * - flexe_cal_start
     - Ignored.
     - Taken. A pulse here aligns the calendar, and group 0 follows FLEXE_LATENCY cycles later.
   * - lane_rxdata
     - The lanes keep lock, and their words are dropped at the elastic buffers.
     - Words are written into the deskew RAMs from the first marker on.
   * - AHB-Lite
     - Accesses as normal, and STATUS[24] keeps the active calendar. An apply is checked as usual,
       and only its transfer to the core waits until the core is out of reset, with CTRL.apply
       reading 1 until then. Any other configuration transfer that the reset catches is withdrawn
       once the reset is seen in the hclk domain, at most five hclk cycles after the assertion, so
       it holds no apply written in the reset. Its configuration goes to the core with the next
       transfer, and a withdrawn switch keeps CTRL.cal_switch at 1 until that transfer is done.
     - Accesses as normal. The reload starts once the core is out of reset and sends the last
       applied configuration. An apply whose transfer waited through the reset serves as the
       reload. The core keeps its active calendar through the reset, so the reload requests no
       switch. A core reset alone that holds ``core_rst_n`` low at a core_clk edge sets no
       IRQ_STATUS bit. A switch pending at a core reset takes effect after the reload or is ended.
       CTRL.cal_switch then reads 0, and STATUS[24] and ``flexe_cal_sel`` name the calendar in use.

9.3 AHB reset
-------------

The behaviour of the ports during and after a reset of ``hresetn`` alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During reset
     - First cycle after the reset ends
   * - ahb_hreadyout
     - 1 from the first hclk edge of the reset, as AHB-Lite requires of a slave.
     - 1.
   * - ahb_hresp
     - Held at 0.
     - As for the transfer.
   * - ahb_irq
     - Held at 0.
     - 0 until software sets IRQ_ENABLE.
   * - Address phase (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` all 1)
     - Not taken. No data phase follows and no register changes.
     - Accepted, and completes normally.
   * - Data phase in progress at the assertion
     - Abandoned at the first hclk edge of the reset. A write has no effect.
     - None is open.
   * - flexe_valid
     - Unchanged.
     - Unchanged.
   * - flexe_cal_sel
     - Unchanged, except that a switch that has reached the core before the reset still takes
       effect.
     - Unchanged until the reset values reach the core, then 0 from a cycle that carries group 0.
   * - flexe_data
     - Blocks as before until the reset values reach the core, then error blocks in all slots.
     - Error blocks until software programs the block again.
   * - lane_rxdata
     - Not affected. LANE_ENABLE returns to 0xFF.
     - Not affected.

An address phase sampled by the first hclk edge at which ``hresetn`` is high is accepted. A write
to TSMAP, the inactive calendar or THRESH presented there completes normally and reaches the core
with the next apply.

``ahb_hreadyout`` and ``ahb_hresp`` come from flops that ``hresetn`` clears, so neither has a
combinational path from ``hresetn``.


10 Lane partition ports
=======================

10.1 Ports
----------

The ports of ``dmp_lane`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 16 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - lane_rxclk
     - in
     - 1
     -
     - Recovered clock.
   * - lane_rst_n
     - in
     - 1
     - asynchronous
     - Lane reset, synchronized inside.
   * - lane_rxdata
     - in
     - 64
     - lane_rxclk
     - Lane word, bit 63 first in time.
   * - core_clk
     - in
     - 1
     -
     - Core clock.
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - Core reset, synchronized inside.
   * - scan_clk
     - in
     - 1
     -
     - Shift clock.
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable.
   * - test_mode
     - in
     - 1
     - static
     - Test mode.
   * - scan_in
     - in
     - 2
     - scan_clk
     - Chain 0 through the lane flops, chain 1 through the core flops.
   * - scan_out
     - out
     - 2
     - scan_clk
     - Chain outputs, tied to 0 in the RTL and connected by scan insertion.
   * - cfg_enable
     - in
     - 1
     - asynchronous, static
     - Lane enable from LANE_ENABLE, synchronized into the lane domain.
   * - dsk_rd_en
     - in
     - 1
     - core_clk
     - Common read strobe, one row per cycle in which it is 1.
   * - dsk_realign
     - in
     - 1
     - core_clk
     - Stop running and park on the next marker.
   * - dsk_rdata
     - out
     - 64
     - core_clk
     - Deskew RAM read data, not registered.
   * - dsk_ready
     - out
     - 1
     - core_clk
     - At least four unread words are in the RAM (registered flag).
   * - dsk_backlog
     - out
     - 1
     - core_clk
     - Running, and more than 32 unread words are in the RAM (registered flag).
   * - dsk_parked
     - out
     - 1
     - core_clk
     - The read address is parked on a marker that has not been overwritten.
   * - dsk_mfas
     - out
     - 8
     - core_clk
     - MFAS of the parked marker.
   * - sts_lock
     - out
     - 1
     - core_clk
     - Marker lock, synchronized to core_clk.
   * - sts_bip_err
     - out
     - 1
     - core_clk
     - One-cycle pulse for each marker read from the elastic buffer with its BIP-error flag set.
   * - sts_overflow
     - out
     - 1
     - core_clk
     - The deskew RAM overflowed. Held until ``dsk_realign``.

10.2 Deskew read timing
-----------------------

When ``dsk_rd_en`` is 1 in cycle n, the RAM captures ``rd_addr`` at the edge that ends cycle n and
``rd_addr`` advances. The word is valid on ``dsk_rdata`` during cycle n+1, straight from the RAM,
and is captured by the top at the edge that ends cycle n+1. ``dsk_rd_en`` may be 1 in consecutive
cycles. ``dsk_ready`` is a registered flag that is 1 while at least four words are unread, and it is
0 while the partition is neither running nor parked. The top sets ``dsk_rd_en`` for a cycle only
when its registered copy of ``dsk_ready`` was 1 in all partitions in the cycle before, so at most
three reads are in flight behind one sample of the flag, which the four-word level covers.
``dsk_rd_en`` can therefore be 1 for up to two cycles after ``dsk_ready`` has fallen.
``dsk_backlog`` is a registered flag that is 1 while the partition is running and more than 32 words
are unread. A word written at an edge counts in the flags from the cycle after that edge. The top
registers the AND of the eight ``dsk_backlog`` flags as its deskew backlog, which drives idle
deletion at full load.

While the partition is not running, each marker written into the RAM moves ``rd_addr`` to the
marker's address, and ``dsk_parked`` and ``dsk_mfas`` show it. The first ``dsk_rd_en`` after parking
makes the partition run, and it runs until a ``dsk_realign`` pulse, which also clears
``sts_overflow``. ``dsk_parked`` is 0 while running. A parked marker that the writes overwrite, about
127 words after parking with no read, makes ``dsk_parked`` fall until the next marker is written.

10.3 Partition resets
---------------------

While ``core_rst_n`` holds the partition's core side in reset, ``dsk_rd_en`` and ``dsk_realign`` are
ignored and ``dsk_ready``, ``dsk_parked``, ``sts_lock``, ``sts_bip_err`` and ``sts_overflow`` are 0.
While ``lane_rst_n`` holds the lane side in reset, ``lane_rxdata`` is not taken and ``sts_lock`` falls
after its synchronizer. A lane reset alone ends running in the partition, without a ``dsk_realign``
pulse, and the partition parks again on the first marker written after the release, so no stale
word is delivered. Either reset holds both elastic-buffer pointers at zero until both sides are
released, and the core side then drops words until the first marker. In the first cycle after the
core-side reset ends, ``dsk_rd_en`` is taken if ``dsk_ready`` is 1. In the first lane cycle after the
lane-side reset ends, the word on ``lane_rxdata`` is taken into the aligner.

The lane side takes a lane reset at the first ``lane_rxclk`` edge after the fall of ``lane_rst_n`` and
holds its state while ``lane_rxclk`` is stopped. A lane reset that begins and ends while the clock is
stopped resets only the core side. ``sts_lock`` is 0 while that reset lasts and then shows the lock
held before the stop, and it falls after its synchronizer once the first ``lane_rxclk`` edge has
come. A marker that the elastic buffer still held can then park the partition, with ``dsk_mfas``
from before the reset (specification, section 5.3). The partition parks again on each marker
written after the lane locks.

10.4 Elastic-buffer overflow
----------------------------

The elastic buffer overflows only when ``core_clk`` stops while the lane side writes. Each word that
arrives while it is full is dropped, and the words kept reach the deskew RAM in order, so the words
read on ``dsk_rdata`` have one or two gaps for each overflow and no repeated or changed word. The number of
words dropped is given in the specification, section 3.2. No flag shows an overflow.
``sts_lock``, ``sts_overflow``, ``dsk_parked`` and the running state are unchanged.

10.5 Test mode
--------------

While ``test_mode`` is 1 the partition runs on ``scan_clk`` with every clock gate open, so a word that
the core side has not seen in the elastic buffer when ``test_mode`` rises is overwritten at the first
``scan_clk`` edge and never appears on ``dsk_rdata``.
