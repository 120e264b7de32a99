=========================
Rainier-DMP Specification
=========================

1 Design
========

Rainier-DMP is the 400G OTN-to-FlexE client demapper of the packet-optical gateway chip. It
receives an OTUC4 on eight SerDes lanes, 64 bits per recovered clock on each lane, after the line
module has removed the line FEC. It delivers up to eight ODUflex clients as Ethernet 66b blocks to
the FlexE shim, five blocks per core cycle at 1.25 GHz, which is the full 400G FlexE group.

Each lane is word-aligned, locked to its lane marker and checked with BIP-8 in its recovered clock.
An elastic buffer moves the lane words into the core clock, and they are written into a deskew RAM
of 128 words per lane. Once the markers of all eight lanes carry the same multiframe count, the core
reads the eight RAMs together as one 512-bit row. The row is reordered by logical lane, the overhead
rows and fixed stuff are removed, and each 8-byte chunk is tagged with its tributary slot (TS) and
client. The GMP demapper keeps the data chunks, and a per-client gearbox finds the 66b blocks and
locks to their sync headers. The rate adapter places each client's blocks into a block buffer
organised by calendar slot and inserts or deletes idles between Ethernet frames to absorb the
+/-20 ppm between line and core. An 80-slot A/B calendar reads the buffer in the shim's slot order.

The design has two levels. ``dmp_lane`` is a hardened partition, placed eight times as
``u_lane_0`` to ``u_lane_7``. It holds the lane-clock logic, the elastic buffer and the write side of
the deskew RAM. ``dmp_top`` holds the core pipeline, the block buffer, the AHB-Lite registers and the
clock and scan distribution. The block is built in the ASAP7 PDK with OpenROAD-flow-scripts.

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - Line input
     - OTUC4 on 8 lanes of 52.63 Gb/s, 64 bits per lane clock
   * - Lane clock
     - 822.3 MHz +/-20 ppm, one per lane, asynchronous
   * - Core clock
     - 1.25 GHz
   * - Output
     - 80 calendar slots, 5 blocks of 66 bits per core cycle (6.25 G blocks/s)
   * - Clients
     - up to 8 ODUflex clients of 1 to 80 TS
   * - Lane skew tolerated
     - 100 ns
   * - Deskew read to block-buffer write
     - 12 core cycles or less
   * - Memories
     - 8 deskew RAMs of 128 x 64, 5 payload banks of 64 x 64
   * - Size (estimate)
     - 20,000 instances per partition and 20,000 at the top, 180,000 in all
   * - Registers
     - AHB-Lite slave, 32-bit, on a 500 MHz hclk


2 Line format
=============

The line format is the project's own. It keeps the size and rate of an OTUC4 frame without FEC
and fixes each field at a position that makes the units simple to size. Section 2.8 lists where it
differs from ITU-T G.709.

2.1 Frames, rows and lanes
--------------------------

Bit 63 of a 64-bit lane word is first in time. Before word alignment, the word boundary lies at
an unknown bit offset from 0 to 63 of the received words.

One frame is 956 words on each of the eight lanes, 489,472 bits in all, and lasts 1.1625 us. Row r
(0 to 955) of a frame is word r of each logical lane, so a row is 512 bits. A logical lane may be
carried on any physical lane, and the lane number in its marker tells which.

2.2 Lane marker
---------------

Row 0 holds the lane marker on each lane. Its fields are listed below, bit 63 first.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [63:32]
     - FAS
     - 32'hF6F6_2828
   * - [31:24]
     - MFAS
     - multiframe count, incremented once a frame, wraps from 255 to 0
   * - [23:19]
     - reserved
     - 0
   * - [18:16]
     - lane number
     - logical lane 0 to 7
   * - [15:8]
     - BIP-8
     - BIP-8 of the previous lane frame of this lane
   * - [7:0]
     - reserved
     - 0

2.3 BIP-8
---------

The BIP-8 of lane frame f of one lane is formed by XOR of all 956 words of that lane frame, marker
included, followed by XOR of the eight bytes of the 64-bit result. The marker of frame f+1 carries it
in bits [15:8]. The first marker seen after start carries any value, and the check begins once a
whole lane frame has been received.

2.4 Overhead rows and the GMP count
-----------------------------------

Rows 0, 239, 478 and 717 are overhead rows, spread through the frame. Row 0 carries the markers.
Rows 239, 478 and 717 (k = 0, 1, 2) carry the GMP count Cm of each TS. The word of logical lane L
in overhead row k holds four 16-bit fields, and field q (0 to 3) lies in bits [63-16q : 48-16q].
TS t (0 to 79) is found at k = t / 32, L = (t mod 32) / 4 and q = t mod 4, with integer division.
The 16 fields that follow TS 79 are zero and are not checked.

Each field carries {Cm[7:0], ~Cm[7:0]}. A field whose halves do not match, or whose Cm is above 95,
is a Cm error. The TS then keeps its previous Cm, and the error is counted. The Cm carried in frame f
applies to frame f+1. The first frame after deskew alignment has no known Cm, so its payload is
discarded.

2.5 Payload chunks and GMP
--------------------------

The other 952 rows carry payload and are numbered p = 0 to 951 in order. Payload chunk c = 8p + L
(0 to 7615) is the word of logical lane L in payload row p, so a chunk is 8 bytes. Chunk c is fixed
stuff when c mod 476 = 475, which gives 16 chunks a frame. Any other chunk has the index
k = c - c / 476 (0 to 7599) and belongs to TS t = k mod 80 as its chunk i = k / 80 (0 to 94). Each TS
therefore owns 95 chunks a frame, one in every 80 payload chunks.

Chunk i of TS t is data when ((i+1) x Cm + A) mod 95 < Cm and is GMP stuff otherwise, with the Cm of
TS t for this frame and the phase A = (37 x t) mod 95 of TS t. This is the same as an accumulator per
TS that starts at A in each frame, adds Cm for each chunk, and marks the chunk as data and subtracts
95 when the sum reaches 95. Exactly Cm of the 95 chunks of a TS are data in each frame. The phase is
needed because with the stuff of every TS at chunk 0, rows 1 to 10 of the frame would carry no data,
and the fully loaded banks could not recover the 16.7 core cycles of that gap and the marker row.

2.6 Client stream and 66b blocks
--------------------------------

The TS map assigns each TS to one of clients 0 to 7 or to none. A client's bit stream is the
concatenation of its data chunks in increasing k order within a frame, and frame after frame, each
chunk bit 63 first. The stream carries 66b blocks back to back. Block bit 65 is first, bits [65:64]
hold the sync header (01 data, 10 control) and bits [63:56] the block type of a control block.

A client of n TS receives about n x 93.66 data chunks a frame at the nominal rate, which is
n x 90.82 blocks. That is what n FlexE slots carry at 1.25 GHz / 16 per slot, so the line and the
output calendar run at the same rate apart from the ppm offset.

The 66b blocks that the design generates or recognises follow the IEEE 802.3 clause 82 encoding and
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Block
     - Value
   * - Idle
     - {2'b10, 8'h1E, 56'h0}
   * - Error
     - {2'b10, 8'h1E, eight 7-bit control characters of 7'h1E}
   * - Start
     - {2'b10, 8'h78, 56 bits of data}
   * - Terminate
     - {2'b10, type, ...} with type 87, 99, AA, B4, CC, D2, E1 or FF (0 to 7 data bytes)
   * - Data
     - {2'b01, 64 bits of data}

A block counts as idle only when it equals the idle block in all 66 bits.

2.7 Block lock
--------------

Block lock is kept for each client, in the style of IEEE 802.3 clause 49. While hunting, the sync
header of each block at the current offset is tested, and a header of 01 or 10 is valid. After 64
valid headers in a row the client is locked. An invalid header while hunting clears the count and
slips the block boundary by one bit. A locked client returns to hunting when 16 or more invalid
headers are seen within a window of 64 blocks. Blocks are delivered to the rate adapter only while
the client is locked. The headers may be evaluated once per row, in which case the rest of a row is
discarded after a slip.

2.8 Differences from ITU-T G.709
--------------------------------

The format keeps the OTUC4 frame length and rate of ITU-T G.709/Y.1331, *Interfaces for the optical
transport network*, and differs from it in the points listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ITU-T G.709
     - Rainier-DMP
   * - Frame alignment
     - A 6-byte FAS and the MFAS in the overhead of each OTUC slice (clause 15, Overhead
       description). Lane distribution and lane markers belong to the physical interface.
     - A 64-bit lane marker in row 0 of each lane, holding a 4-byte FAS, the MFAS, the lane number
       and the BIP-8 of the lane.
   * - Overhead position
     - Overhead columns at the start of the frame rows.
     - Four overhead rows spread through the frame (rows 0, 239, 478, 717).
   * - TS granularity
     - 16-byte columns of the OPUCn tributary slots (clause 20).
     - 8-byte chunks, one lane word each.
   * - TS size
     - 20 TS of 5G per OTUC, with the TS payload spread over a 20-frame multiframe (clause 20).
     - 80 TS of 95 chunks a frame, with 16 fixed-stuff chunks a frame.
   * - GMP count
     - Cm in the justification control bytes, protected by CRC-8 (clause 20 and Annex D, Generic
       mapping procedure principles).
     - Cm of each TS in one of three overhead rows, checked with an inverted copy.
   * - GMP stuff positions
     - Data when (j x Cm) mod Pserver < Cm, with no offset between tributary slots (Annex D).
     - A phase of (37 x t) mod 95 added for TS t, which spreads the stuff chunks of the 80 TS over
       the frame.
   * - GMP period
     - The tributary slot multiframe.
     - One frame.

The 8-byte chunks, the spread overhead and the GMP phase keep the arrivals of each client smooth
(section 4.5), and the one-frame GMP period lets a client lock within a few frames so that a
testbench run stays short.


3 Units and pipeline
====================

3.1 Units
---------

The units are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Unit
     - Level
     - Clock
     - Function
   * - Word aligner
     - dmp_lane
     - lane
     - Input register, 128-bit window of the previous and current word, FAS search at all 64 bit
       offsets in parallel, barrel shift.
   * - Marker lock
     - dmp_lane
     - lane
     - Lock after three good markers, loss after four bad ones, markers checked while locked.
   * - BIP check
     - dmp_lane
     - lane
     - BIP-8 over each lane frame, compared with the next marker.
   * - Elastic buffer
     - dmp_lane
     - lane, core
     - EB_DEPTH entries of 66 bits in flops with Gray pointers, reset as a pair.
   * - Deskew write
     - dmp_lane
     - core
     - Writes each buffered word into the 128 x 64 deskew RAM and parks on markers.
   * - Deskew control
     - dmp_top
     - core
     - Aligns the eight lanes on one multiframe count and issues the common read strobe, paced by
       the rate adapter.
   * - Lane reorder
     - dmp_top
     - core
     - 8 x 8 crossbar of 64-bit words by logical lane, checks the markers at row 0.
   * - TS demux
     - dmp_top
     - core
     - Removes overhead rows and fixed stuff, captures Cm, tags each chunk with TS and client.
   * - GMP demapper
     - dmp_top
     - core
     - One unit with state per client, keeps the data chunks, up to eight a cycle.
   * - Block extractor
     - dmp_top
     - core
     - Gearbox and block lock per client, up to eight blocks a cycle.
   * - Rate adapter
     - dmp_top
     - core
     - Block placement, idle insert and delete, write queues, block buffer, fill per client.
   * - Output calendar
     - dmp_top
     - core
     - 80-slot A and B calendars, five slots read a cycle, aligned to ``flexe_cal_start``.
   * - Registers
     - dmp_top
     - hclk
     - AHB-Lite slave with the TS map, calendars, thresholds, counters and interrupt.

3.2 Lane partition
------------------

The word aligner registers ``lane_rxdata`` and searches the 128-bit window of the previous and the
current word for the FAS at all 64 bit offsets in one cycle. The marker lock takes the offset of the
first match and expects the next marker 956 words later at the same offset. The lane is locked when
three markers in a row are good, the first of them being the one found by the search. A bad marker
before lock returns the lane to the search. While locked, the offset is held and each marker is
checked, and four bad markers in a row return the lane to the search. A marker is good when its FAS
matches at the expected word and offset.

The BIP check computes the BIP-8 of each lane frame and compares it with bits [15:8] of the next
marker. A mismatch sets the BIP-error flag that travels with that marker word.

Words are written into the elastic buffer only while the lane is locked. Each entry holds
{bip_error, marker, data[63:0]} and has a clock gate. The write and read pointers count modulo
2 x EB_DEPTH in a Gray sequence taken from the middle of the reflected Gray code. For a depth D and
the smallest 2^m with 2^m >= D, the sequence is the (m+1)-bit reflected code from index 2^m - D to
index 2^m + D - 1, so its first and last codes differ in bit m only and one bit changes at each step,
the wrap included. Each pointer crosses through a two-stage synchronizer. The core side reads the
buffer whenever it is not empty, so the buffer runs close to empty (section 6.2).

The core side writes each word into the deskew RAM at ``wr_addr`` and advances it. While the
partition is not running, each marker written moves ``rd_addr`` to that marker's address and sets
``dsk_parked`` with ``dsk_mfas`` equal to its MFAS. The first ``dsk_rd_en`` after parking makes the
partition run, and each ``dsk_rd_en`` reads at ``rd_addr`` and advances it. The partition runs until
``dsk_realign``. A write that would reach ``rd_addr`` while running is an overflow and sets
``sts_overflow`` until the next ``dsk_realign``. The port-level timing is given in the interface
specification, section 10.

3.3 Deskew control
------------------

The deskew control waits until all eight lanes are locked and parked with equal ``dsk_mfas``, then
takes the crossbar setting from the lane numbers of the eight markers and starts reading. It issues
one ``dsk_rd_en`` to all eight partitions for each row. A row is issued only when all lanes have an
unread word and the rate adapter can take the row (section 4.5). At each row 0 the lane reorder
checks that the eight words are markers with one MFAS and eight distinct lane numbers. A failed
check, or a lane that loses lock, drops the alignment with a ``dsk_realign`` pulse, and all clients
are flushed through the loss of their block lock.

The deskew control also raises the deskew backlog flag while the number of rows ready in all
eight RAMs is above DSK_BACKLOG_HI. The rate adapter uses it in the delete rule (section 4.4).

3.4 Front pipeline
------------------

The lane reorder, TS demux, GMP demapper and block extractor form the front pipeline. It has a fixed
latency, the RTL parameter FRONT_LATENCY, counted from the cycle of ``dsk_rd_en`` to the cycle in
which the row's blocks reach the rate adapter. A tag travels with each read and reaches the reorder
with the RAM data. It holds the row index, a flag for the first frame after alignment, and the TS,
GMP data flag, assignment and client of each of the eight chunks, all computed before the read from
the TS map and the current Cm table. The TS demux captures the Cm of each TS into the table for the
next frame and swaps the tables at row 0.

The front pipeline hands the rate adapter at most one row per cycle. All blocks of a row arrive in
that one cycle in stream order, up to eight of them, together with the block-lock state of each
client and a pulse for each Cm error.

3.5 Latency budget
------------------

The latency from the deskew read to the block-buffer write is 12 core cycles or less. It is counted
from the core_clk edge that captures the deskew RAM read address, which ends the cycle in which
``dsk_rd_en`` is high, to the edge that writes the block into its bank. The planned split is shown
below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - RAM read, arm bus, top input register
     - 2
   * - Lane reorder and TS tag
     - 1
   * - GMP data mask and byte compaction
     - 2
   * - 66b extraction and block lock
     - 2
   * - Rate adapter placement and idle delete or insert
     - 1
   * - Bank write queue, worst case
     - 3
   * - Bank write
     - 1
   * - Total
     - 12

The RAM output crosses the arm bus unregistered, because about 240 ps of derated clock-to-output
and about 250 ps of buffered wire fit in one 800 ps cycle (section 6.10). This leaves three cycles
for the write queue. All stages other than the write queue have a fixed latency, and the RTL asserts
that no block waits in its write queue for more than three cycles, so the total holds for each
block.

The RTL's split is given in the table below beside the planned figures.

.. list-table:: Measured pipeline latency
   :header-rows: 1
   :widths: 50 25 25

   * - Segment
     - Planned
     - RTL
   * - Front pipeline
     - 7
     - 7
   * - Placement
     - 1
     - 1
   * - Write queue (worst case)
     - 3
     - 3
   * - Bank write
     - 1
     - 1
   * - Total
     - 12
     - 12

3.6 Parameters
--------------

The design parameters that set sizes and margins are listed below with their planned values. The
derivations are in section 6.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Parameter
     - Unit
     - Planned
     - Meaning
   * - EB_DEPTH
     - dmp_lane
     - 16
     - Elastic-buffer entries, even, 12 to 24 accepted.
   * - LEAD_MIN
     - rate adapter
     - 5 cycles
     - Least time from placement to the read of the block's slot.
   * - LEAD_START
     - rate adapter
     - 32 cycles
     - Least time from a client's start to the read of its first block (two visits).
   * - DSK_BACKLOG_HI
     - deskew control
     - 16 rows
     - Rows ready in all lanes above which the deskew backlog flag is set.
   * - Pacing limit
     - deskew control
     - 50 blocks
     - Largest sum of queued, in-flight and predicted blocks for which a row is issued.
   * - Write-queue budget
     - rate adapter
     - 3 cycles
     - Longest wait of a block in its bank's write queue.


4 Block buffer and rate adapter
===============================

4.1 Organisation
----------------

The block buffer holds four blocks for each of the 80 calendar slots, 320 in all. The payloads are
held in five banks of 64 x 64 bits, and the sync headers in flops beside each bank. The output
calendar reads read group g (slots 5g to 5g+4) in phase g of the 16-cycle calendar period, and slot
5g+p is position p of its group.

The buffer is addressed by read row. Read row (g, d) holds the blocks of group g for the visits V
with V mod 4 = d, where V counts calendar periods. It lives at address 4g + d in all five banks. At
visit V of group g the read side reads address 4g + (V mod 4) in all five banks in one cycle, so
reads never conflict.

Each read row has a permutation in flops, which gives for each position p a bank number and a valid
bit. A block for slot 5g+p at visit V is written into a bank that no other position of row
(g, V mod 4) uses at that time. The read side routes the five bank outputs to the five positions
through the permutation. The bank of a block is chosen when the block is placed, so no slot is tied
to a bank and a calendar switch moves no data.

4.2 Placement in read order
---------------------------

Each client has a write pointer, made of its next slot in calendar order and a visit. Block k of a
client is placed in the client's first slot after the slot of block k-1 in calendar order, and the
visit advances when the search wraps past slot 79. The read side visits the slots in calendar order,
so the read order of a client's blocks equals their arrival order and no block is ever reordered.

The bank of each placed block is the free bank of its row whose write queue holds the fewest blocks,
with ties broken by a rotating pointer. Up to nine blocks are placed in one cycle (eight from the row
and one inserted idle), each taking its bank in turn. The block then enters that bank's write queue.
Each of the five banks has a write queue and writes one block per cycle. Blocks of several
clients can be queued for one bank in the same cycle. They enter the queue in any order, and none is
lost, because each has a separate address.

4.3 Lead and fill
-----------------

A block is placed so that its slot is read at least LEAD_MIN cycles after placement, which covers
placement, the write-queue budget and the bank write. When the next slot of a client is read sooner
than that, the slot is left empty (an underflow, section 4.7) and the block goes to the following
slot of the client. A slot holds at most four visits of blocks. Placement does not overwrite an entry
that has not been read. A block whose entry is still occupied is discarded, and the delete threshold
is set so that this does not happen in service (section 4.4).

The fill of a client is a 9-bit count of its blocks placed and not yet read. It counts the writes
(0 to 8) and reads (0 to 5) of one cycle together, and the loop of fill compare, read-count select and
fill update closes in one cycle. The filtered fill is the fill sampled once per calendar period
(16 cycles).

4.4 Idle insert and delete
--------------------------

Idles are inserted and deleted only at placement, and the read side neither adds nor removes a block,
so the blocks of each slot stay in order. A block counts as between frames when the last block
placed for its client was an idle or a terminate.

An idle is inserted before the next arriving block of a client when the client's filtered fill is
below its insert threshold and the last block placed for it was an idle or a terminate. At most one
idle is inserted per row over all clients, and the client is chosen by rotating priority. No idle is
inserted while the deskew backlog flag is set.

An arriving idle is deleted when the last block placed for its client was an idle or a terminate and
either the filtered fill is above the client's delete threshold or the deskew backlog flag is set.
The flag is what removes the +20 ppm excess at full load. With all 80 slots in use, the banks write
as many blocks as the output reads, so the fill cannot rise. The excess then stays in the deskew
RAMs as held rows, and deleting idles at the placement lets those rows drain.

For a client of n slots, the planned thresholds are 2n blocks for insert and 3n blocks for delete.
The reset values (insert 0, delete 0x1FF) disable both.

4.5 Pacing
----------

At full load each bank writes one block per cycle on average, so a write queue has no spare
rate with which to drain a burst. The bound of section 3.5 therefore holds only if the arrivals are
smooth before the bound starts. Three measures make them so.

1. TS chunks are 8 bytes and the overhead rows, fixed stuff and GMP stuff are spread, so no client
   receives a long run of chunks. A client of one TS receives one chunk about once in 15 cycles.
2. The bank of each block is chosen at placement among the free banks of its row by write-queue
   level (section 4.2), so the blocks of several clients spread over the five banks.
3. The deskew control issues a row only when the blocks already queued, the predicted blocks of the
   rows in flight and the predicted blocks of the new row add up to no more than the pacing limit.
   The prediction of a row is the number of its chunks that are GMP data of an assigned TS. It is
   known before the read from the TS map and the current Cm table, and it bounds the blocks of the
   row because a 64-bit chunk completes at most one 66b block. A held row waits in the deskew RAM,
   before the 12-cycle bound starts.

The pacing limit is the largest value for which the cycle model (section 10.1) shows no write-queue
wait above three cycles over its set of calendars, which includes the worst one the registers
accept. The planned value is 50 blocks, a little below the 55 blocks that five banks write in the
eleven cycles from the issue of a row to the end of its write-queue budget.

4.6 Client start, flush and restart
-----------------------------------

A client becomes running on its first block delivered while locked. Its first block is placed in
the client's first slot in calendar order whose next read is at least LEAD_START cycles away. Until
that block is read, the client's empty slots carry error blocks and are not counted as underflows.

A running client is flushed when its block lock drops, when an apply changes its TS set, when a
calendar switch changes its slot set, when the deskew alignment drops, or when CTRL.enable is 0.
Its unread entries and its permutation entries are invalidated, its queued writes are discarded, its
fill is cleared and it returns to not running. It starts again on its next locked block, at the slot
that will hold its oldest block, so the restart also keeps read order.

4.7 Read side and error blocks
------------------------------

In each cycle the read side reads the row of the current group and visit. A slot whose entry is valid
outputs its block and clears the entry. A slot of no client, of a client that is not running, or
whose entry is empty outputs the error block of section 2.6. An empty entry of a running client after
its first block has been read is an underflow, which is counted and raises interrupt bit 5. The RTL
asserts that no slot of a running client is read before its block is written, outside the underflow
case.

4.8 Calendar switch
-------------------

Calendars A and B each assign a client, or none, to each slot. A switch requested through
CTRL.cal_switch takes effect at the next calendar start, the first cycle of group 0. Clients whose
slot set changes are flushed at that point and restart on the new calendar, and their blocks in
flight are discarded.
Their slots carry error blocks until they run again. Clients whose slot set is unchanged keep their
entries and lose no block, because the permutations belong to read rows and not to slots.

4.9 Output calendar alignment
-----------------------------

A 4-bit phase counter runs freely from the release of the core reset. ``flexe_cal_start`` is
registered, and a registered 1 loads the counter so that group 0 is output FLEXE_LATENCY cycles
later. A pulse at another phase realigns the counter. Because the visit count of the skipped or
repeated groups would no longer match their rows, a realignment flushes all running clients. The
port timing is given in the interface specification, section 4.


5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below. The SDC clock names are fixed.

.. list-table::
   :header-rows: 1
   :widths: 15 22 18 12 15 18

   * - Clock
     - SDC name (top, partition)
     - Frequency
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - core_clk
     - core_clk, core_clk
     - 1.25 GHz
     - 0.800 ns
     - 24 ps, 8 ps
     - core pipeline, elastic-buffer read, deskew RAM
   * - lane_rxclk[i]
     - lane_rxclk_i, lane_rxclk
     - 822.3 MHz +/-20 ppm
     - 1.216 ns
     - 36 ps, 8 ps
     - lane i alignment, lock, BIP, elastic-buffer write
   * - hclk
     - hclk, none
     - 500 MHz
     - 2.000 ns
     - 60 ps, 8 ps
     - AHB-Lite registers
   * - scan_clk
     - scan_clk, scan_clk
     - 100 MHz
     - 10.000 ns
     - hold 8 ps
     - all registers in shift mode

The lane clocks, core_clk and hclk are asynchronous to each other. Each crossing goes through a
two-stage synchronizer, a Gray pointer or a request and acknowledge pair. No clock is divided inside
the block.

5.2 Resets
----------

Each domain has an active-low reset with asynchronous assertion. ``core_rst_n`` and
``lane_rst_n[7:0]`` are released synchronously by a reset synchronizer inside the level that uses
them. ``hresetn`` is already released synchronously to hclk by the fabric and is used directly.
All other flops have a synchronous reset, so they can be scan flops without reset.

What a reset of one domain alone does is listed below. The behaviour at the ports during and after
each reset is given in the interface specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - lane_rst_n[i]
     - Lane i loses lock and its elastic buffer is reset as a pair (section 5.3). The deskew drops
       its alignment, all clients are flushed and the output carries error blocks. After release,
       the lane locks in three frames, the deskew realigns on the next common multiframe count, the
       first frame is discarded, and each client restarts once it is block-locked. The other lanes
       and the registers are not disturbed.
   * - core_rst_n
     - The core pipeline, block buffer, fills, counters and calendar phase are cleared, and the
       core side of each partition is reset with its elastic buffers. ``flexe_valid`` is 0 during
       the reset and until the next ``flexe_cal_start``. After release, the core reloads the
       configuration from the registers through the request and acknowledge pair, and the deskew
       realigns. The registers keep their values and the lanes keep lock.
   * - hresetn
     - The registers return to their reset values, so CTRL.enable is 0 and the TS map is empty. The
       core receives these values through the request and acknowledge pair, flushes all clients
       and clears its counters. The output carries error blocks, and ``flexe_valid`` stays 1 if the
       calendar is aligned. The lanes keep lock.

5.3 Elastic-buffer reset
------------------------

Each elastic buffer is reset as a pair. The reset of each side is synchronized into the other side,
and both pointers stay at zero until both sides are out of reset. After the reset, the core side
drops words until the first marker, so no stale word or stale marker reaches the deskew RAM.

5.4 Modes
---------

There are two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1 and
each functional clock is replaced by ``scan_clk`` in a clock-mux wrapper where the clock enters its
level. The top delivers raw ``core_clk`` to the partitions, which mux their copy inside, and muxes the
top's copy at the tap of the clock trunk (section 8). No capture mode is timed.


6 Sizes and margins
===================

6.1 Rates
---------

A lane word lasts 1/822.3 MHz = 1.216 ns. The core reads at most one row a cycle, and rows arrive
at 822.3 / 1250 = 0.658 rows per core cycle, so a frame of 956 rows lasts 1,453.2 core cycles. Each
slot is read once in 16 cycles, which is 78.125 M blocks/s or 5.156 Gb/s, the rate of one FlexE
slot. Over one frame that is 90.82 blocks, 749.3 bytes or 93.66 chunks, against the 95 chunks that a
TS offers, so the nominal Cm is 93.66 and GMP has 1.4% of headroom. At full load the 80 TS carry
7,266 blocks a frame, which is 5.0 blocks per core cycle, the rate at which the calendar reads.

6.2 Elastic-buffer depth
------------------------

The core reads the elastic buffer whenever it is not empty, at 1.25 GHz against a write rate of
822.3 MHz. A word is seen by the core at most one lane cycle and three core cycles (3.6 ns) after it
is written, so no more than four words wait in the buffer. The read pointer reaches the lane side
three lane cycles later, so the writer sees no more than about eight entries in use. Any even depth
from 12 to 24 leaves margin, and throughput does not depend on it. The depth is the main size lever
of the partition, since each pair of entries adds 132 flops, two clock gates and two inputs to the
read multiplexer. It is planned at 16 and set after the first synthesis to bring the partition nearest its
estimate.

6.3 Deskew RAM headroom
-----------------------

100 ns of lane skew is 100 / 1.216 = 82.2, so 83 lane words. A 128-word RAM holds at most 127 unread
words, because a write that would reach ``rd_addr`` is an overflow. The headroom is shared out as
shown below for the lane that arrives first.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Use
     - Words
   * - Lane skew of 100 ns
     - 83
   * - Round trip of the ready status and the read strobe (4 core cycles)
     - 3
   * - Rows held up to the backlog threshold (DSK_BACKLOG_HI)
     - 16
   * - Rows held above the threshold by pacing
     - 25
   * - Total
     - 127

The cycle model must show that the held rows stay within 41 (16 + 25) in its long runs at +20 ppm and
full load.

6.4 Block buffer
----------------

80 slots of four visits give 320 entries, which is five banks of 64. Each bank holds 16 slots, each
read once in 16 cycles, so each bank reads one block per cycle and must write one per cycle at
full load. This is why the arrivals are paced (section 4.5). A row brings at most eight blocks, and
one inserted idle makes nine placements a cycle at most. The fill of a client cannot exceed 320, so
9 bits suffice. A client of n slots has 4n entries. It starts with about 2n blocks in hand
(LEAD_START of two visits), and the planned thresholds of 2n and 3n hold it between two and three
visits, one visit clear of empty and of full.

LEAD_MIN covers one cycle of placement, three cycles of write-queue budget and one cycle of bank
write, so 5 cycles. The permutation flops take 64 rows x 5 positions x 4 bits = 1,280 flops, and the
sync headers 320 x 2 = 640 flops.

6.5 Partition area
------------------

A partition of 20,000 instances is about 2,400 um2 of cells. With the deskew RAM of
8.36 x 33.6 = 281 um2, it needs (2,400 + 281) / 0.58 = 4,622 um2 at 58% utilization, which is a
square of 68 um. The figure is an estimate and is replaced at the first synthesis.

6.6 Outline
-----------

The outline is the S x S bounding box less its south-west quadrant of side Q = S/2, which the
SerDes PCS occupies. Each arm is a Q x Q square holding four partitions as a 2 x 2 array with a
10 um channel between columns and between rows and a 5 um margin at the outer edges for the lane and
core buses. This gives Q = 2 x 68 + 10 + 2 x 5 = 156 um and S = 312 um. The L covers
3 x 156 x 156 = 73,008 um2.

The corner quadrant (156 x 156 um, 24,336 um2) holds the top's 2,400 um2 of cells and five banks of
8.36 x 28.0 = 234 um2, 3,570 um2 in all, which is 15% of it. The rest carries the 512-bit convergence
from both arms, the registers and the clock trunk, and is not filled to reach a utilization figure.

6.7 Channels and pins
---------------------

A partition has 154 pins: 66 lane pins (``lane_rxclk``, ``lane_rst_n``, ``lane_rxdata``) and 88
core-side pins. A 10 um channel gives 277 tracks on each 36 nm layer (M2, M3) and 208 on each 48 nm
layer (M4, M5). The fullest channel is the row channel of the west arm, which carries the core-side
buses of ``u_lane_0`` and ``u_lane_1`` towards the corner, 176 wires. They fit on one layer, with the
other layer of that direction left for local routing, and the top can also cross the partitions on
M6 and M7 (64 nm pitch, 1,062 tracks over a 68 um partition). The column channel and the west margin
of the west arm each carry one lane bus of 66 wires, and the column channel of the south arm carries
the 88-wire core bus of ``u_lane_4``. Channels wider than 10 um are therefore not needed.

The 88 core-side pins lie on the 34 um east half of the north edge, one pin per eight M5
tracks, and the 66 lane pins on the 34 um lower half of the west edge, one per ten M4 tracks.
The top has 991 ports. Each notch edge (156 um) takes four lanes (264 ports), the north edge (312 um)
takes the 333 FlexE ports, and the east edge takes the 130 AHB-Lite, clock, reset and test ports.

6.8 Clock insertion and skew
----------------------------

The core_clk insertion limit of 600 ps to any flop, partitions included, is split as about 250 ps
of top trunk and branch from the port to a partition pin, about 250 ps inside a partition, and
100 ps of margin. The top's register tree hangs from the same tap and is built to the same total
latency. The 100 ps skew limit over all core flops is split as 50 ps inside a partition and 50 ps of
spread between the arrivals at the eight partition pins and the top's tree. The eight partitions are
one master, so their internal latencies match and only the top branches differ.

The lane_rxclk limits of 350 ps insertion and 80 ps skew apply within each partition. The top
carries each lane clock from its port to its partition pin beside the lane data, in 150 ps or less,
which leaves 200 ps for the partition's tree. The skew is the partition's alone.

6.9 IR drop
-----------

Static drops at the two levels add, because a cell in a partition sees the drop of the top grid at
the partition's supply pins plus the drop of the partition grid. The 3% limit per rail is therefore
shared as 1.0% inside a partition and 2.0% at the top. At the typical supply of 0.70 V these are
7 mV and 14 mV. Each SRAM is taken at 3 mW, which is 4.3 mA.

The partition's run feeds its grid at its M5 supply pins and loads it with its cells and its
deskew RAM. The top's run feeds its grid at its M7 pins and must carry the current of the whole
block, so each partition is loaded with its full measured power, its SRAM included, together with the
five banks (21.4 mA) and the top's cells. The SRAMs alone draw 13 x 4.3 = 55.7 mA through the top
grid. A top run that left out the partitions' current would report only the drop of the top's
cells and understate the drop at the partition pins.

6.10 Port budgets
-----------------

The budgets at the top ports are the requirements' and are relative to the mean clock arrival at
the registers. The budgets of the partition ports follow from them and from the floorplan, and are
held by the partition's constraints. Both are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 13 22 43

   * - Ports
     - Clock
     - Budget
     - Derivation
   * - lane_rxdata (top)
     - lane_rxclk_i
     - input 425 ps
     - Requirement.
   * - lane_rxdata (partition)
     - lane_rxclk
     - input 575 ps
     - 425 ps at the top port plus 150 ps for the longest top route to a partition pin (about
       130 um at about 1 ps/um, buffered). This leaves 1,216 - 575 - 36 = 605 ps for the path to the
       input register.
   * - dsk_rdata, dsk_ready, dsk_parked, dsk_mfas, sts_* (partition)
     - core_clk
     - output, valid 300 ps after the clock (output delay 476 ps)
     - RAM clock-to-output of about 240 ps, derated, plus 60 ps from the RAM to the north-edge
       pins.
   * - Same ports at the top
     - core_clk
     - input 300 ps at the partition pin
     - 800 - 300 - 24 = 476 ps remain for about 250 ps of buffered wire (the longest run, from
       ``u_lane_2``, is about 250 um), the input register's setup and up to 100 ps of clock skew.
   * - dsk_rd_en, dsk_realign (partition)
     - core_clk
     - input 400 ps
     - Top register clock-to-output, about 250 ps of wire to eight partitions and the skew
       allowance. This leaves 376 ps in the partition for the RAM enable and address.
   * - cfg_enable, lane_rst_n, core_rst_n (partition)
     - none
     - max delay 200 ps to the first synchronizer stage
     - Of the 800 ps limit on each asynchronous input, 600 ps are given to the top route from the
       register or port.
   * - flexe_data, flexe_valid, flexe_cal_sel
     - core_clk
     - output 400 ps
     - Requirement. 376 ps remain from the output register's clock to the port.
   * - flexe_cal_start
     - core_clk
     - input 360 ps
     - Requirement. 416 ps remain to the input register.
   * - AHB-Lite ports
     - hclk
     - input and output 1,000 ps
     - Requirement. 940 ps remain on each side.
   * - scan_in, scan_en (top)
     - scan_clk
     - input 2,000 ps, shift mode
     - Set here at 20% of the period. The partitions take 3,000 ps, leaving 1,000 ps for the top
       route.
   * - scan_out (top)
     - scan_clk
     - output 2,000 ps, shift mode
     - As for scan_in. The partitions take 3,000 ps.

Inside a partition, each Gray-pointer bus is held to 800 ps from launch to the first synchronizer
stage and to 200 ps of bit-to-bit skew, and the elastic-buffer read path into core flops to 800 ps.
These are ``set_max_delay -ignore_clock_latency`` constraints. No multicycle or false path lies inside
one clock unless a proof or a testbench assertion backs it, and each one has a written reason.


7 Floorplan
===========

7.1 Outline and partitions
--------------------------

The outline is the L of section 6.6. The west arm is [0, Q] x [Q, S], the south arm is [Q, S] x [0, Q]
and the corner quadrant is [Q, S] x [Q, S]. Each arm holds four partitions of one master, all in R0.
Their positions are listed below, as the lower-left corner in um for the estimated 68 um partition.
The floorplan script computes them from the measured partition size with the same margins and
channels.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 14 23 23

   * - Partition
     - Arm
     - Place
     - Lower left
     - Lane pins reached from
     - Core pins reach the corner
   * - u_lane_0
     - west
     - south row, west
     - (5, 161)
     - notch north edge, directly
     - along the row channel
   * - u_lane_1
     - west
     - south row, east
     - (83, 161)
     - notch north edge, directly
     - directly across the margin
   * - u_lane_2
     - west
     - north row, west
     - (5, 239)
     - up the west margin
     - over u_lane_3 on M6
   * - u_lane_3
     - west
     - north row, east
     - (83, 239)
     - up the column channel
     - directly across the margin
   * - u_lane_4
     - south
     - west column, south
     - (161, 5)
     - notch east edge, directly
     - up the column channel
   * - u_lane_5
     - south
     - west column, north
     - (161, 83)
     - notch east edge, directly
     - directly across the margin
   * - u_lane_6
     - south
     - east column, south
     - (239, 5)
     - over u_lane_4 on M6
     - over u_lane_7 on M7
   * - u_lane_7
     - south
     - east column, north
     - (239, 83)
     - over u_lane_5 on M6
     - directly across the margin

The corner quadrant holds the lane reorder and the front pipeline near the inner corner, where the
buses of both arms converge, the five banks and the output calendar near the north edge, and the
registers on the east side.

7.2 Pins
--------

The partition pins are grouped by interface. The lane pins (``lane_rxclk``, ``lane_rst_n``,
``lane_rxdata[63:0]``) lie on the lower half of the west edge. The core pins (``core_clk``,
``core_rst_n``, ``dsk_*``, ``cfg_enable``, ``sts_*`` and the scan pins) lie on the east half of the
north edge.

At the top, lanes 0 to 3 enter on the north edge of the notch and lanes 4 to 7 on its east edge, each
lane's ``lane_rxclk[i]`` beside its ``lane_rxdata``, because the recovered clock comes from the PCS
with its data. The FlexE ports leave on the north edge. The AHB-Lite ports, ``core_clk``, ``hclk``,
``scan_clk``, the resets and the test ports enter on the east edge.

7.3 Macros
----------

The memories are ASAP7 ``fakeregfile`` 1R1W macros, each behind a wrapper with the project's own
behavioural model, because the shipped Verilog has the wrong ports. Their Liberty is a typical view
only, so they take a 10% derate and the figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 25 10 18 25

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clocks
   * - Deskew, one per lane
     - fakeregfile_128x64
     - 8
     - 8.36 x 33.6
     - core_clk on both ports
   * - Block payload banks
     - fakeregfile_64x64
     - 5
     - 8.36 x 28.0
     - core_clk on both ports

All macro pins are on the west edge on M4. Each macro is oriented so that its pin edge faces the logic
that drives it. The deskew RAM stands in R0 against the east edge of the partition's upper half, with
its pins facing the partition logic and close to the core pins on the north edge. The banks stand
along the north edge of the corner quadrant, each turned so that its pins face the placement and
output logic.

7.4 Power grid
--------------

Partitions route M1 to M5 and have their supply pins on M5. The top routes to M7 and crosses the
partitions on M6 and M7. The top grid has M1 and M2 rails in its own rows, M5 and M6 straps, and M7
straps, and the block's supply pins are on M7. The top's M6 straps connect to the partitions' M5
pins.

7.5 Rectangular die
-------------------

If the tools accept only a rectangular die, the notch is blocked for placement and routing inside
the flow, the lane pins are placed on the notch edges at explicit coordinates, and the hand-off LEF
marks the notch with an OVERLAP obstruction and no routing obstruction, so that the PCS can abut the
block.


8 Clock distribution
====================

The top builds one raw core_clk trunk from the east-edge port to a tap point near the inner corner.
Balanced branches run from the tap to the eight partition ``core_clk`` pins and, through the top's
scan-clock mux at the tap, to the top's register tree. The SRAMs hang on the register tree and not on
a separate macro tree. With the mux at the tap, the top and the partitions share the trunk, so the
common path between them is as long as possible. The budget split is given in section 6.8.

Each ``lane_rxclk[i]`` is carried by the top only from its port to its partition pin. Each partition
builds its lane and core trees behind its clock muxes.

Insertion, skew, Gray-bus skew and the SLVT share (35% of cells or less) are measured across both
levels by project scripts, and flat timing of the whole hierarchy is run by a separate script.


9 Test
======

All flops except the reset-synchronizer flops are scan flops (``SDFHx*``). These cells have no
reset, so the resets are synchronous outside the synchronizers. Each partition has two chains,
chain 0 for its lane flops and chain 1 for its core flops. The top has 18 chains. Chains 2i and 2i+1
run through ``u_lane_i``, and chains 16 and 17 hold the top's flops. The chains are stitched by
location, with a lockup latch wherever a chain passes from one clock tree to another. No chain ends
on the first stage of a synchronizer.

Clock gates are ``ICGx*`` cells behind a wrapper, with their test enable on ``test_mode``, so they
are open in ``shift``. The clock muxes select ``scan_clk`` when ``test_mode`` is 1. Shift is timed at
10 ns with 8 ps of hold uncertainty. A scan shift simulation pushes a pattern through each chain at
both levels.


10 Verification
===============

10.1 Models
-----------

The specification and a Python reference model come before the RTL. The reference model takes the
lane words and gives the expected output blocks of each client, with the inserted and deleted idles
marked. A frame-level cycle model of the rate adapter and the deskew pacing is written before the
rate adapter's RTL. It gives the write-queue wait, the deskew backlog and the slot fill for a set of
calendars that includes the worst one the registers accept, and runs long enough at +20 ppm and full
load to show that the backlog stays bounded. Its results set the pacing limit and DSK_BACKLOG_HI.

10.2 Testbench runs
-------------------

The top-level testbench is self-checking, written from this specification and the interface
specification by an engineer other than the RTL's author, and runs its whole set in 40 seconds or
less. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Stimulus
     - Checks
   * - workload
     - All 80 slots in use, sustained traffic.
     - All blocks delivered in order. Prints ``FIGURE blocks_per_cycle``, the client blocks from the
       line delivered per core cycle with inserted idles not counted (4.99 or more). Gives the
       activity for power.
   * - ppm_plus
     - All lanes at +20 ppm with 100 ns of lane skew, full load, a one-slot client.
     - No block lost, only idles between frames deleted, no deskew overflow.
   * - ppm_minus
     - All lanes at -20 ppm with 100 ns of skew, a one-slot and a two-slot client.
     - No block lost, order kept across slots, only idles between frames inserted.
   * - worst_calendar
     - The worst calendar the registers accept, with a one-slot client.
     - The 12-cycle bound on each block, no read before write.
   * - reset_lane
     - lane_rst_n of one lane in mid-traffic, an access in the first cycle after it ends.
     - Recovery, error blocks while stopped, restart in read order, no corrupted block.
   * - reset_core
     - core_rst_n alone in mid-traffic, flexe_cal_start in the first cycle after it ends.
     - Recovery, ``flexe_valid`` behaviour, no corrupted block.
   * - reset_ahb
     - hresetn alone in mid-traffic, a write and a read in the first cycle after it ends, a write
       whose address phase falls during hresetn, and a reset asserted during a data phase.
     - Register defaults, no write reported complete and lost, traffic stopped until reprogrammed.
   * - cal_switch
     - A calendar switch in which slots change owner, and switch with apply.
     - Unchanged clients lose no block, changed clients restart in read order.
   * - line_errors
     - BIP errors, Cm errors, corrupted markers and loss of lock on one lane.
     - Counters, interrupts, realignment and recovery.
   * - registers
     - Register access, reset values, ERROR cases, simultaneous requests.
     - The outcomes of the interface specification, sections 6 to 8.

The partition has a separate testbench for coverage and mutants at its level. It covers the word
aligner at all 64 offsets, lock and loss of lock, the BIP check, the pair reset of the elastic
buffer, and a test that steps the Gray pointers through a full cycle at the chosen depth and checks
that one bit changes at each step.

10.3 Assertions and other checks
--------------------------------

Assertions in the RTL check the 12-cycle bound on each block through the write-queue wait, that no
slot of a running client is read before its block is written, and that no bank is read and
written at one address in one cycle. A four-state simulation in Icarus checks that no control output
is unknown after reset. Each finding of the design review has a run or test that covers it, as
listed in the design review.
