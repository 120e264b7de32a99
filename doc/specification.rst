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
client. The GMP demapper cuts each client's stream of data chunks into 66b blocks, and the block
extractor locks to their sync headers. The rate adapter places each client's blocks into a block buffer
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
   * - Size (plan estimate)
     - 20,000 instances per partition and 20,000 at the top, 180,000 in all (section 12 gives the
       synthesized sizes)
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
the client is locked. A block with an invalid sync header is delivered unchanged while the client
stays locked. The headers may be evaluated once per row, in which case the rest of a row is discarded
after a slip.

A client with no TS in the TS map keeps no block lock and no block boundary. When an apply gives it
TSs again, it hunts for lock on its new stream as after a realignment, because that stream need not
continue the old boundary.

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
     - Sorts the eight 64-bit words by lane number in 19 compare-exchange steps, checks the markers
       at row 0.
   * - TS demux
     - dmp_top
     - core
     - Removes overhead rows and fixed stuff, captures and checks Cm, ranks each client's chunks in
       the row and finds the block end in each chunk from the client's open-block bit count.
   * - GMP demapper
     - dmp_top
     - core
     - Holds each client's last 65 stream bits and cuts the 66b block that ends in each data chunk,
       up to eight a cycle.
   * - Block extractor
     - dmp_top
     - core
     - Block lock per client, with the block types and the relations between the blocks of a row
       that need no client state, up to eight a cycle.
   * - Rate adapter
     - dmp_top
     - core
     - Block placement, idle insert and delete, shared write pool, block buffer, fill per client.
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
checked, and four bad markers in a row return the lane to the search. While the lane stays locked,
the word at the expected marker position is written as a marker even when its FAS is bad. A marker
is good when its FAS matches at the expected word and offset.

The BIP check computes the BIP-8 of each lane frame and compares it with bits [15:8] of the next
marker. A mismatch sets the BIP-error flag that travels with that marker word.

Words are written into the elastic buffer only while the lane is locked. The marker that completes
the lock is the first word written. Each entry holds {bip_error, marker, data[63:0]} and has a clock
gate. The write and read pointers count modulo 2 x EB_DEPTH in a Gray sequence taken from the middle
of the reflected Gray code. For a depth D and the smallest 2^m with 2^m >= D, the sequence is the
(m+1)-bit reflected code from index 2^m - D to index 2^m + D - 1, so its first and last codes differ
in bit m only and one bit changes at each step, the wrap included. Each pointer crosses through a
two-stage synchronizer. The core side reads the buffer whenever it is not empty, so the buffer runs
close to empty (section 6.2).

The buffer overflows only when the core side stops reading, for example while ``core_clk`` is
stopped, and the RTL asserts that this does not happen in operation. A word that arrives while the
buffer is full is dropped, and no entry is overwritten. The words kept leave in order, so the stream
written into the deskew RAM has no repeated or changed word. It has one gap for each stop, or two
within the 48 words written after the stop: when the clock returns, the read side still sees a
stale write pointer, reads once and waits a cycle, and the write side fills the freed entry and
then drops one more word. Writing resumes when the write side sees the first read, up to three
lane cycles after it. A stop of ``core_clk`` for S lane
cycles therefore drops between S - EB_DEPTH and S - EB_DEPTH + 7 words, because up to four words
written before the stop can still wait unread (section 6.2). A single ``core_clk`` edge given during
the stop can read one entry, which the write side fills with the next word it receives, so each such
edge lowers the least number dropped by one. The partition raises no flag for an
overflow. ``sts_lock``, ``sts_overflow`` and the running state are unchanged, and the top finds the
gap at the next row 0 (section 3.3).

The core side writes each word into the deskew RAM at ``wr_addr`` and advances it. While the
partition is not running, each marker written moves ``rd_addr`` to that marker's address and sets
``dsk_parked`` with ``dsk_mfas`` equal to its MFAS. The first ``dsk_rd_en`` after parking makes the
partition run, and each ``dsk_rd_en`` reads at ``rd_addr`` and advances it. The partition runs until
``dsk_realign``. A write that would reach ``rd_addr`` while running is an overflow and sets
``sts_overflow`` until the next ``dsk_realign``. A parked marker that is overwritten, about 127 words
after parking with no read, clears ``dsk_parked``.

The partition reports two registered levels to the deskew control. ``dsk_ready`` is set while at
least four words are unread, because the top keeps up to three reads in flight behind its registered
copy of the flag. ``dsk_backlog`` is set while the partition is running and more than 32 words are
unread. A lane reset alone ends running in that partition, which parks again on the first marker
written after the release, so no stale word is delivered (section 5.3 gives the exception of a
stopped lane clock). The port-level timing is given in the
interface specification, section 10.

3.3 Deskew control
------------------

The deskew control waits until all eight lanes are locked and parked with equal ``dsk_mfas``, then
starts reading. It issues
one ``dsk_rd_en`` to all eight partitions for each row. A row is issued only when every partition
asserts ``dsk_ready`` and the pacing rule lets the row in (section 4.5). At each row 0 the lane reorder
checks that the eight words carry one MFAS and eight distinct lane numbers, each lane the number it
had at the first row 0 of the alignment. A bad FAS alone does not fail the check, because a locked
lane writes the word at its marker position as a marker whatever its FAS and keeps lock through three
bad markers in a row. A bad FAS on one lane at four row 0s in a row does, because the words of a lane
that still shows lock are then out of place. A failed check, or a lane that loses lock, drops the
alignment with a ``dsk_realign`` pulse, and all clients are flushed through the loss of their block
lock.

After an elastic-buffer overflow the affected lanes run ahead of the others by the words they
dropped. The rows read until the next row 0 can carry wrong words, so clients can receive corrupted
blocks, and Cm errors, client lock losses and underflows can be reported in that interval. The
marker check fails at that row 0, or at the latest at the fourth, and the deskew realigns. The lanes
keep lock, and no deskew overflow is reported.

The deskew backlog flag is the AND of the eight partitions' ``dsk_backlog`` flags, registered. It is
therefore set while every lane holds more than 32 unread words (the DSK backlog threshold), and the
rate adapter uses it in the delete rule (section 4.4).

The insert stop (``dsk_insert_stop``, registered) is set while the backlog flag is set, and also
once every partition has had a row ready (``ready_ok``) in each of READY_RUN = 32 cycles in a row.
Without held rows the slowest lane runs short of words after a few reads, which ends such a run, so
the run shows rows that the pacing holds back. While the stop is set the rate adapter inserts an idle
for a client of three to 15 slots only at a low fill, and none for a larger client (section 4.4).

The deskew control also marks the issued rows that it has counted with an inserted idle
(``dsk_idle_room``, registered with ``dsk_rd_en``), section 4.5, and the issued row 0 that first
loads the TS map of the last apply (``dsk_map_first``). A realign marks the next row 0 again. Clients
that the rate adapter holds after an apply (section 4.6) are left out of the pacing count.

3.4 Front pipeline
------------------

The lane reorder, TS demux, GMP demapper and block extractor form the front pipeline. It has a fixed
latency, the RTL parameter FRONT_LATENCY of 5 cycles, so ``blk_row`` is high in the fifth cycle
after the cycle in which ``dsk_rd_en`` is high. The lane reorder is merged into the TS demux stage.
It sorts the words by the lane numbers of the alignment's first marker row, and its settings are
ready two cycles after that row, inside the first frame, which carries no data and no Cm row before
row 239. A tag travels with each read and reaches the reorder with the RAM data. It holds the row index, a flag for the first frame after alignment, and the TS,
GMP data flag, assignment and client of each of the eight chunks, all computed before the read from
the TS map and the current Cm table. The TS demux writes the Cm of each TS into the published table
as its overhead row passes (rows 239, 478 and 717). The deskew control loads the table only when it
builds row 0, so each frame uses the Cm carried in the previous frame.

The GMP demapper keeps each client's last 65 stream bits and cuts one 66b block from each chunk
that completes one, using the bits before it. The block extractor counts each client's blocks and
bad sync headers and keeps each client's block lock in its lock stage, which is its output stage.
Beside the lock it forms what the placement decisions need and no client state changes: the type
of each block (idle, frame boundary) and, for each block, the earlier blocks of the same client in
the row and the boundary flag of the last of them. It does not pack the blocks.

The front pipeline hands the rate adapter at most one row per cycle. All blocks of a row arrive in
that one cycle in their arrival positions, whose order is stream order, up to eight of them, each
with a delivery flag. The block-lock state of each client follows one cycle later, with the same
timing relative to the row as before the packing stage was removed, and a pulse comes for each Cm
error.

3.5 Latency budget
------------------

The latency from the deskew read to the block-buffer write is 12 core cycles or less. It is counted
from the core_clk edge that captures the deskew RAM read address (E0), which ends the cycle in which
``dsk_rd_en`` is high, to the edge that captures the block's bank write. Edges after E0 are numbered
E1, E2 and so on.

The RAM output crosses the arm bus unregistered, because about 240 ps of derated clock-to-output and
about 250 ps of buffered wire fit in one 800 ps cycle (section 6.10), and the top's input register
captures it at E1. The reorder with the TS demux and the GMP demapper follow, and the block
extractor's lock stage captures the row's blocks at E4 (``blk_row``). Placement takes two stages.
The first applies the client state and makes the delete and insert decisions and the ranks (E5),
and the second finds the slot and visit, the read row and its bank eligibility, and enters the
block into the write pool at E6. The block waits w cycles there (w from 0 to 5). The grant drives
the bank write in the grant cycle, so the write is captured at E(7 + w), at E12 at the latest. The
pacing plans for a wait of four cycles (section 4.5), so the fifth is margin for the banks' fixed
order. The registered write select of section 3.7 is to take that cycle.

The planned split and the split of the RTL are listed below. The planned figures group the plan's
stages so that each row lines up with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Planned
     - RTL
   * - RAM read and top input register (planned with the arm bus as a separate cycle)
     - 2
     - 1
   * - Lane reorder, TS demux, GMP demapper and 66b extraction (planned as 1, 2 and 2)
     - 5
     - 3
   * - Placement and idle delete or insert
     - 1
     - 2
   * - Bank write queue (planned) or write pool wait (RTL), worst case
     - 3
     - 5
   * - Bank write
     - 1
     - 1
   * - Total
     - 12
     - 12

All stages other than the pool wait have a fixed latency. The RTL asserts that no block waits in the
write pool for more than five cycles, so the total holds for each block that meets the assertion.
No run of the top-level testbench at its default seed reports a longer wait (section 12.3). With a
four-cycle limit, the clock_stop run waited five cycles once at seed 1.

3.6 Parameters
--------------

The design parameters that set sizes and margins are listed below with their values. The
derivations are in sections 4 and 6.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Parameter
     - Unit
     - Value
     - Meaning
   * - EB_DEPTH
     - dmp_lane
     - 24
     - Elastic-buffer entries, even, 12 to 24 accepted. Planned at 16 and chosen after synthesis
       (section 6.2).
   * - DSK backlog threshold
     - dmp_lane
     - 32 words
     - Unread words per lane above which a running partition asserts ``dsk_backlog``.
   * - FRONT_LATENCY
     - deskew control
     - 5 cycles
     - Cycles from the ``dsk_rd_en`` cycle to the ``blk_row`` cycle of the row.
   * - PACE_LIMIT
     - deskew control
     - 15 blocks
     - Largest predicted pool content, with the new row's blocks, for which a row is issued.
   * - Write pool
     - rate adapter
     - 24 entries
     - Placed blocks waiting for their bank write.
   * - Pool wait budget
     - rate adapter
     - 5 cycles
     - Longest wait of a block in the write pool. The pacing plans for four.
   * - LEAD_MIN
     - rate adapter
     - 7 cycles
     - Least time from the block's entry into the write pool to the read of its slot.
   * - LEAD_START
     - rate adapter
     - 36 cycles
     - Least time from a client's start to the read of its first block, less a margin of two cycles.
   * - LEAD_CENTRE
     - rate adapter
     - 35 cycles
     - Middle of the lead window of LEAD_MIN to 63 cycles, on which a client of one or two slots
       starts (section 4.4).
   * - OBSERVE_CYCLES
     - rate adapter
     - 4,000 cycles
     - Observation of a client of one or two slots before its first block is written.
   * - Held-lead decay
     - rate adapter
     - 1,024 cycles
     - Interval at which the held least and greatest lead move one cycle toward each other.
   * - READY_RUN
     - deskew control
     - 32 cycles
     - Cycles in a row with a row ready in every lane after which the insert stop is set.
   * - ROOM_SPACING
     - deskew control
     - 16 cycles
     - Least spacing of the rows counted with an inserted idle.
   * - LOCK_SETTLE
     - rate adapter
     - 7 cycles
     - Time a client's block lock must hold before the client may start (FRONT_LATENCY + 2).


3.7 Core pipeline at 1.25 GHz
-----------------------------

The top's core as described in sections 3.3 to 3.6 and 4 does not meet core_clk. Timed without
wires at the slow corner, the write pool's matching misses by 637 ps, the deskew pacing by 464 ps,
and the placement stages by 310 to 550 ps (runs R8 and R21, section 12). The core is therefore
being rebuilt unit by unit to the rules below, with the function of sections 2 to 4 unchanged: the
12-cycle bound, the one-cycle per-client loop of fill compare, read-count select and fill update,
the read row permutations, and the loss of no block at +20 and -20 ppm with 100 ns of skew at full
load.

Every core_clk loop closes in one cycle with at most about 450 ps of logic at the slow corner
without wires, which leaves the rest of the 800 ps period for wire, clock skew, OCV and
uncertainty. Each core unit is synthesized alone with the flow's settings and must show at least
+250 ps of setup slack at the slow corner with 5% OCV, the setup uncertainty and ideal clocks
(``make unit-timing``, run R21). The whole top must show at least +200 ps before placement, and its
placed timing at the slow corner with scan flops and clock gates must be within 40 ps of the
period.

The stages of the rebuilt core are listed below. Edges are numbered from E0, the edge that captures
the deskew RAM read address, as in section 3.5.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage captured at the edge
   * - E1
     - Deskew RAM data in the top's input register (the arm bus is unregistered).
   * - E2
     - Lane reorder and TS demux.
   * - E3
     - GMP demapper.
   * - E4
     - Block lock. The block types (idle, frame boundary) and the relations between the blocks of
       one row that do not depend on any client state (the earlier blocks of the same client and
       the frame-boundary flag of the last of them) are formed here. The rate adapter registers
       each client's insert conditions at the same edge, from the client's next state.
   * - E5
     - Placement decisions: delivery, idle delete and insert, each block's rank among its client's
       blocks in the row, and each client's count of kept blocks. The inserted idle is not added
       to that count. Its client is registered with a flag, which the place window adds.
   * - E6
     - Slot lookup from the client's pointer and the block's rank, with its visit, read row and lead
       checks. The block enters the write scheduler at this edge.
   * - E(6 + k)
     - Scheduling round k, k = 1 to 5. The round's write select (bank, read row, position and
       payload place) is registered.
   * - E(7 + k)
     - Bank write from the registered select. The bound of E12 allows five rounds, so a block may
       wait four cycles after its first round.

The block extractor no longer packs the delivered blocks from slot 0. The rate adapter works on
the blocks in their arrival positions, whose order is stream order, and the write pool keeps one
payload place for each arrival position already (section 4.2). Placement therefore ends one cycle
earlier than with the packing. The present RTL has made that change and uses the cycle as a fifth
cycle of pool wait (section 3.5). In the rebuilt core it is spent on the registered write select. The bank
address, enable and position pins are driven from flops, and the data pins through the payload
select alone, whose select is registered. Run R8 timed that select at +213 ps without wires.

The one-cycle loops of the rebuilt core are the write scheduler's round with its update, the
per-client pointer of the slot lookup, the per-client fill, and the deskew pacing. The pacing acts
before the deskew read and outside the bound, so its prediction may be formed over two cycles if
the cycle in between is carried forward exactly, or in the direction that holds a row.

The slot lookup cannot meet the unit rule while the write pool keeps its present insertion. The
pool's insertion alone, from its registered item flags to its entries, misses by 225 to 481 ps
(run R24), so a lookup taking no time would still leave the entry paths failing. The lookup is
therefore rebuilt together with the insertion of the scheduler that is chosen. A read-ahead window
of list entries for each client takes 72 list reads a cycle, nine ranks for each of eight clients,
against the nine of the present lookup.

The write scheduler is not chosen yet. Section 11.4 compares the banks in turn with three other
forms, two whose round has no chain over the five banks and one whose chain resolves short
candidate lists formed a cycle earlier, and none of them matches the banks in turn at 30 seeds.
The banks in turn do not keep the bound over 30 seeds either, under either count of the model's
pacing, and the model does not pace as the RTL does. A form is therefore judged on absolute
figures, in a model that paces as the RTL does: no block over the bound, no lost block and at
least 4.99 blocks a cycle on every calendar of the model, at +20 and -20 ppm and 30 seeds, with one
of its rounds and the update meeting the loop rule when synthesized alone. No form has met this
yet (design review, T3 and T4). With the registered write select, LEAD_MIN becomes 7 cycles
counted from E6, and the write pool needs six payload sets instead of five, or its payloads
written one cycle after E6 (design review, T1 and T2).

One round of the closest shorter form of section 11.5, K read rows choosing in turn, was written as
a sketch outside the design (a 24-entry pool with the ranked row list registered a cycle earlier and
corrected by the previous grants, the chain, the parallel offers of the other rows, the decode to
entries and the registered write select, but without the forming of the ranked list), checked
against a reference of the same round in 20,000-cycle random runs, and timed alone by the gate. Its
loop misses by 981 ps with K = 4, by 1,389 ps with K = 6 and by 493 ps with K = 1. Each step of the
chain costs 160 to 200 ps (a choice of the first free banks in order, which waits for the banks
taken so far), and the rest of the round is about 30 levels. No round of this family meets the loop
rule in one cycle.

The units' state is listed below, from runs R21, R22 and R24.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Unit
     - Slack alone (ps)
     - State
   * - core_lane_reorder
     - +395.0
     - Passes.
   * - core_ts_demux
     - +309.2
     - Passes since its chunk counts use a carry-save tree and its block position is formed from
       the low bits of the difference (R21: +234.5).
   * - core_gmp_demapper
     - +399.7
     - Passes.
   * - core_block_extractor
     - +257.8
     - Passes since it no longer packs and its row counts are adder trees (R21: +244.2).
   * - core_rate_adapter
     - -656.9
     - The write pool's matching (-637.4 alone). Outside it, the fill loop and the place window's
       inputs have +50.1 and +76.1 ps, the placement decisions miss by 45 ps and the slot lookup
       into the pool by 490 to 600 ps (run R24, from -213.7, -56.2 and -115.9 ps).
   * - back_slot_lists
     - +333.7
     - Passes since the calendars are read through one-hot group and position copies formed a
       cycle ahead (R21: +210.8).
   * - back_place_window
     - +363.4
     - Passes alone since the advance is added last to bases formed from registers (R22:
       +329.8).
   * - core_deskew_control
     - +307.3
     - Passes since the pacing correction and the lowest held prediction are formed a cycle
       ahead from registers and the rows are staged in two issue slots (R21: -464.4, section 4.5).
   * - core_block_buffer
     - +344.0
     - Passes.
   * - core_output_calendar
     - +467.1
     - Passes.
   * - core_config_sync
     - +411.0
     - Passes.
   * - ahb_registers
     - +1,407.5 (hclk)
     - Passes.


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

Each bank keeps in flops, for every read row, a valid bit and the read position of the block it
holds, beside the sync headers. When a row is read, its five entries are turned into the
permutation, which gives for each position p a bank number and a valid bit. A block for slot 5g+p at visit V is written into a bank that no other position of row
(g, V mod 4) uses at that time. The read side routes the five bank outputs to the five positions
through the permutation. The bank of a block is chosen when the block is written from the write
pool (section 4.2), so no slot is tied to a bank and a calendar switch moves no data.

4.2 Placement and write pool
----------------------------

Each client has a write pointer, made of its next slot in calendar order and a visit. Block k of a
client is placed in the client's first slot after the slot of block k-1 in calendar order, and the
visit advances when the search wraps past slot 79. The read side visits the slots in calendar order,
so the read order of a client's blocks equals their arrival order and no block is ever reordered.

Up to nine blocks are placed in one cycle (eight from the row and one inserted idle). Placed blocks
wait in one write pool of 24 entries that all five banks share. In every cycle a one-cycle matching
grants each bank at most one pending block whose read row does not yet use that bank. The banks
choose in turn, bank 0 first. Blocks within one cycle of the wait limit go first, then blocks with
fewer eligible banks, then older blocks. The grant
drives the bank write in the same cycle. The block's entry is set one cycle later, and the bank
lookups and a read of the row see it from that cycle on.
A pool entry holds the block's read row, position, client, eligible banks and the index of its
payload. The payloads are kept apart, in six sets of nine places (one set for each arrival cycle,
used in turn, and one place for each arrival position), so a block is not moved between its
arrival and its bank write. A set is reused six cycles after it was filled, after the last grant
cycle of its blocks (a wait of five).
No placed block is dropped by the pool except when the pool is full, and such a block is counted as
a lost block (section 4.7).

The pool replaced a bank choice made at placement with a write queue per bank. That scheme dropped
blocks at full load, because a bank chosen at placement could not be changed when its queue backed
up.

4.3 Lead and fill
-----------------

A block is placed so that its slot is read at least LEAD_MIN cycles after it enters the write pool,
which covers the pool wait budget and the bank write. When the next slot of a client is read sooner
than that, the slot is left empty (an underflow, section 4.7) and the block goes to the following
slot of the client. A slot holds at most four visits of blocks. Placement does not overwrite an entry
that has not been read. A block whose entry is still occupied is discarded, and the delete threshold
is set so that this does not happen in service (section 4.4).

The lead of a block is the time in cycles from the cycle in which its slot is looked up, the cycle
before it enters the pool, to the read of that slot. A block is placed when its lead is LEAD_MIN to
63 cycles. Below that it is late, and above that its entry may still hold the block of four visits
before, so it is discarded. The lead of a client's next block is known from its place window (the
visit and list entry of the window's head against the read position) before the block arrives.

The fill of a client is a 9-bit count of its blocks placed and not yet read. It counts the writes
(0 to 9, eight blocks of the row and an inserted idle) and reads (0 to 5) of one cycle together, and
the loop of fill compare, read-count select and fill update closes in one cycle. The fill less each
read count from 0 to 5, floored at zero, is formed from registers, and the cycle's read count
selects one of them. The writes are the client's blocks that enter the write pool, counted one
cycle after they enter. A client with a late or far block is flushed in the next cycle, which
clears its fill, so the lead checks do not enter the count. The middle fill of a client is the
mean of the greatest and the least value that its fill takes over a calendar period (16 cycles,
from the last cycle of one period to the cycle before the last of the next, so that the sum is
formed from registers), rounded down, and is held from the end of that period to the end of the
next. A client whose n slots share one or two groups reads all n blocks within two cycles, so its
fill swings by up to n blocks in each period. Its blocks then have leads from 16L/n to 16L/n + 16 cycles for a least fill
L, and the greatest fill lies n blocks above the fill that sets them. A client whose slots are spread
over the period swings by a block or two, and its leads follow its fill at 16/n cycles a block. The
middle fill is the same for both kinds of client at the same mean lead, and unlike a value sampled
once a period it does not depend on where the client's reads fall.

4.4 Idle insert and delete
--------------------------

Idles are inserted and deleted only at placement, and the read side neither adds nor removes a block,
so the blocks of each slot stay in order. A block counts as between frames when the last block
placed for its client was an idle or a terminate. A client of three or more slots is held by its
fill (the count rule), and a client of one or two slots by its lead (the held-lead rule). The rule
follows the client's slot count in the active calendar.

Under the count rule an idle is inserted before the next arriving block of a client when the
client's middle fill is below its insert threshold, its first block has been read and the last
block placed for it was an idle or a terminate. Until the first read the fill counts only the blocks
placed since the start and not the lead that the start gives. At most one
idle is inserted per row over all clients, and only in a row that the deskew control has marked for
one (section 4.5). The first eligible block of the row in stream order takes it.

An arriving idle is deleted when the last block placed for its client was an idle or a terminate and
the middle fill is above the client's delete threshold. After a delete the client deletes no idle
until the end of the next calendar period, and such deletes stop two cycles after the delete. The
middle fill held in the period of the delete was formed before it, and the one held in the next
period was formed over a period that began before it, so either would call for a second delete of
the same fill. The deskew backlog flag also deletes such an idle, under the same wait, and only while
the client's middle fill is above its insert threshold. While the insert stop of section 3.3 is
set, which includes every cycle in which the flag is set, an idle is inserted for a client of three
to 15 slots only while its middle fill is also below its insert threshold less a quarter of it (the
quarter rounded down), and for a client of 16 or more slots not at all. Otherwise such a client asks
the deskew control for no inserted idle (section 4.5). The flag is what removes the +20 ppm excess
at full load. With all 80 slots in use, the banks write as many blocks as the output reads, so the
fills cannot rise and the excess stays in the deskew RAMs as held rows. Deleting idles at the
placement lets those rows drain. For the same reason the sum of the fills cannot grow at full load,
and an idle inserted for one client or deleted from it only moves fill between that client and the
others. The flag therefore takes idles only from clients with fill to spare, and at most one in two
periods from each, so that every delete is seen in the middle fill before the next, and it cannot
take a client below its insert threshold. An insert there also holds a row and adds to the backlog.
The row takes about a cycle of lead from every client, n/16 blocks of fill from a client of n slots,
so a client of 16 or more slots would lose at least the block that its idle gives it. The inserts
of the smaller clients are limited as soon as rows are held, because the held rows of such inserts
take lead from every client, the clients of one or two slots first, and reach the clients all at
once when one of them stops and its slots no longer need writes.

For a client of n slots, the planned thresholds are 2n blocks for insert and 3n blocks for delete.
Both are compared with the same middle fill, so the whole band of n blocks is left as hysteresis
for the slower swing of the arrivals. The GMP count of a TS is a whole number of chunks in each
frame, 94 or 93 around the nominal 93.66, which moves the fill of a client of n slots by about
0.7n blocks over three frames. A client whose slots are spread is then held with its leads between
32 and 48 cycles. A client whose slots share one or two groups is held with its least fill between
1.5n and 2.5n blocks and its leads between 24 and 56 cycles, 17 cycles above the late limit at the
insert threshold and 7 cycles under the far limit at the delete threshold. On its greatest fill
the same thresholds would hold it half a visit lower, with a least fill near n blocks at the insert
threshold. Comparing the insert threshold with the least fill and the delete threshold with the
greatest instead leaves no hysteresis for such a client, whose fill swings by n within each period,
and it then inserts and deletes in every frame.
The reset values (insert 0, delete 0x1FF) disable both, and with an insert threshold of 0 the
backlog flag may delete idles of such a client at any fill.

An insert or delete moves the lead of a client of one or two slots by a whole slot spacing, up to
16 cycles, and its lead swings over up to 39 cycles between frames, so a fill count cannot keep it
inside the lead window of section 4.3 (section 11.6). Such a client follows the held-lead rule in
three parts.

1. Centred start. The client does not start on its first locked block. Its place window is started
   as for any client and advances for every block that arrives for OBSERVE_CYCLES, but no block is
   written, the client's slots carry error blocks and its ``client_running`` bit stays 0. The least
   and greatest lead of those blocks are recorded. The slot that brings the middle of the recorded
   range nearest to LEAD_CENTRE is then formed, the earlier slot on a tie, for one client at a time
   (the lowest numbered). A one-slot client moves by whole visits, and a two-slot client may also
   stop at its other slot. Once no block of the client has been in stage 2 for seven cycles and none
   enters it in the next, the window is started again at that slot, so that the recorded values and
   the window's head have not changed since the slot was formed. The recorded values move with the
   window, and the client runs from the next cycle on.
2. Held lead. The least and greatest lead are held from then on. A lead outside them replaces them
   three cycles after the block's lookup, and every 1,024 cycles they move one cycle toward each
   other, in the client's next cycle without a block, so that they follow a slow drift. Between frames an idle is inserted while the held least
   lead is below the client's insert threshold, and an arriving idle is deleted while the held
   greatest lead is above its delete threshold. Insert and delete are otherwise as under the count
   rule, and no first read is waited for. An inserted idle moves both held values up by the spacing
   from its slot to the client's next slot, and a deleted idle moves them down by the spacing from
   the slot that it would have taken.
3. The deskew backlog flag deletes no idle of such a client, and an idle of such a client may take
   an inserted idle while the flag is set. A calendar of small clients alone uses at most 16 slots
   and holds no rows.

The thresholds of a client of one or two slots are leads in cycles, in the same THRESH fields. The
planned values are LEAD_MIN + 2 = 9 cycles for insert and 63 - 2 = 61 cycles for delete. With a
swing of at most 36 cycles and a spacing of at most 16, a delete then leaves the least lead at
62 - 36 - 16 = 10 cycles or more, and an insert leaves the greatest at 8 + 36 + 16 = 60 cycles or
less, so neither calls for the other. A swing of 37 to 39 cycles still fits, but a delete can then
call for an insert and the insert for a delete, and the lead moves between the two ends of the
window. A swing above 40 cycles does not fit with a 16-cycle step, and a one-slot client then loses
a block whichever way it moves. The reset values disable both here as well.

The blocks of a client in one row take consecutive slots from its window's head, so the held values
take the least lead of a row from the head and the greatest from the head plus one step when two
blocks arrive. A deleted idle counts as if it took its slot, so that the leads and the moves are
those of the blocks as they arrived.

4.5 Pacing
----------

At full load each bank writes one block per cycle on average, so the write pool has no spare
rate with which to drain a burst. The bound of section 3.5 therefore holds only if the arrivals are
smooth before the bound starts. Four measures are taken to make them so.

1. TS chunks are 8 bytes and the overhead rows, fixed stuff and GMP stuff are spread, so no client
   receives a long run of chunks. A client of one TS receives one chunk about once in 15 cycles.
2. The bank of each block is chosen when it is written, by the matching of the write pool
   (section 4.2), so the blocks of several clients spread over the five banks.
3. The deskew control predicts the content of the write pool at the time a row would arrive there,
   taking five blocks a cycle as drained by the banks, and corrects the prediction each cycle with
   the rate adapter's count of blocks in the pool and in the placement stage ahead of it
   (``ra_queued``). A correction that lowers the prediction is limited to the lowest content
   predicted for the cycles up to the new row's arrival, because the real pool stops draining
   when it runs empty. The correction is formed a cycle ahead from registers, with the lowest
   prediction held as a running minimum over the history. When a row was issued in the cycle in
   between and the newest prediction is the lowest, the cut is taken against that prediction before
   the row's blocks, so it can be up to five blocks smaller than the exact cut, and the rest is taken
   in the following cycles. The error is in the direction that holds a row. On the bench at seed 1
   it changed the cut in 3 of 14,302 cycles of the workload run, with the same rows issued and the
   same 4.9994 blocks a cycle, and by at most 15 held cycles in the other runs. It issues a row
   only if the predicted content plus the row's blocks and one stays within PACE_LIMIT. A row's blocks are counted for the clients whose block lock the deskew
   control sees when it issues the row, from the chunk counts and the tracked bit position of each
   client. A 64-bit chunk completes at most one 66b block.
4. The rate adapter reports for each client whether its next block may carry an inserted idle
   (running, first block read, middle fill below the insert threshold, and while the insert stop
   is set below three quarters of it and fewer than 16 slots, last placed block an idle or a
   terminate, or for a client of
   one or two slots, started after its observation, held least lead below the insert threshold,
   last placed block an idle or a terminate).
   A row holding blocks of such a client is counted with one more block and marked with
   ``dsk_idle_room``, at most one row in ROOM_SPACING cycles, and only marked rows carry an inserted
   idle.

A held row waits in the deskew RAM, before the 12-cycle bound starts. PACE_LIMIT is
5 x (4 - 1) = 15 blocks. In the pool wait budget of four cycles and the grant cycle, the five banks
write up to 25 blocks. Two cycles of writes are kept back for banks left idle by read-row conflicts,
which leaves 15.

4.6 Client start, flush and restart
-----------------------------------

A client becomes running on its first block delivered after its block lock has held for
LOCK_SETTLE = FRONT_LATENCY + 2 = 7 cycles, and its earlier blocks are discarded. The pacing counts a
client only in rows issued after the deskew control has seen its lock, and such rows reach the rate
adapter 7 cycles after the lock. Its first block is placed in the client's first slot in read
order whose next read is at least LEAD_START + 2 cycles away: the first slot of its list in a read
group at or after the read phase plus 6, two visits ahead, or else the first slot of its list one
visit later. A client whose slots are spread over the period then starts with about 2.4n blocks in
hand, the middle of the band of the planned thresholds. The first slot of the list alone would
place a client whose reads wrap past the end of the calendar period (slots 76, 77 and 0, say) up to
a visit further ahead, with a fill above its delete threshold from the start. Until
that block is read, the client's empty slots carry error blocks and are not counted as underflows.
A client of one or two slots starts its window the same way but writes no block for
OBSERVE_CYCLES, and its first written block takes the centred slot of section 4.4. It observes
again after every flush.

A running client is flushed when its block lock drops, when an apply changes its TS set, when a
calendar switch changes its slot set, when the deskew alignment drops, or when CTRL.enable is 0. It
is also flushed after a loss of its own (an underflow or a lost block, section 4.7), so that it
restarts in read order.

A client flushed by an apply stays stopped until the deskew control issues the first row with the
new TS map and, when a calendar switch was requested with the apply, until the switch takes effect.
Its LOCK_SETTLE and its count in the pacing start at the end of this hold, because blocks cut with
one TS set and placed in the slots of the other would be lost. The client runs from the first row
issued three or more cycles after that row 0. That is row 1, 2 or 3 of the frame, depending on how
many rows follow row 0 back to back.
Its unread entries and its permutation entries are invalidated, its blocks in the write pool are
discarded, its fill is cleared and it returns to not running. It starts again on its next locked block, at the slot
that will hold its oldest block, so the restart also keeps read order.

4.7 Read side and error blocks
------------------------------

In each cycle the read side reads the row of the current group and visit. A slot whose entry is valid
outputs its block and clears the entry. A slot of no client, of a client that is not running, or
whose entry is empty outputs the error block of section 2.6. An empty entry of a running client after
its first block has been read is an underflow. A block that cannot be placed in time, a block
discarded because its entry is still occupied (section 4.3), and a block that finds the write pool
full are lost blocks, counted from the client's start. UNDERFLOW_COUNT and interrupt bit 5 count the cycles
in which an underflow or a lost block occurs, and several losses in one cycle count once. The RTL
asserts that no slot of a running client is read before its block is written, outside the underflow
case.

4.8 Calendar switch
-------------------

Calendars A and B each assign a client, or none, to each slot. A switch requested through
CTRL.cal_switch takes effect at the next calendar start, the first cycle of group 0. Clients whose
slot set changes are flushed at that point and restart on the new calendar, and their blocks in
flight are discarded. Clients whose TS set also changes restart only when both the new calendar and
the new TS map are in use.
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
     - Lane i loses lock and its elastic buffer is reset as a pair (section 5.3). The core side of
       partition i takes the reset at the first core_clk edge after the fall, because the
       synchronizer's flops clear asynchronously and the flops behind them have a synchronous
       reset. The deskew control sees the lock drop at the second edge and drops its alignment at
       the third. The flush reaches the rate adapter at the eighth edge, which clears all clients,
       and the output carries error blocks from LANE_RESET_LATENCY (interface specification,
       section 1). After release, the lane locks in three frames, the deskew realigns on the next
       common multiframe count, the first frame is discarded, and each client restarts once it is
       block-locked. The other lanes and the registers are not disturbed. The lane side takes the
       reset at the first lane_rxclk[i] edge after the fall. While lane_rxclk[i] is stopped, as
       when the CDR has lost lock, the lane side holds its state. A lane reset that begins and
       ends while the clock is stopped therefore resets only the core side of partition i, which
       then sees the lock held before the stop again, and lane i loses lock at the first
       lane_rxclk[i] edge.
   * - core_rst_n
     - The core pipeline, block buffer, fills, counters and calendar phase are cleared, and the
       core side of each partition is reset with its elastic buffers. ``flexe_valid`` is 0 during
       the reset and until the next ``flexe_cal_start``. After release, the core reloads the
       last applied configuration through the request and acknowledge pair, and the deskew
       realigns. The registers keep their values, the core keeps its active calendar and the
       lanes keep lock.
   * - hresetn
     - The registers return to their reset values, so CTRL.enable is 0 and the TS map is empty. The
       core receives these values through the request and acknowledge pair, flushes all clients
       and clears its counters. With the empty TS map every client loses its block lock, which sets
       no IRQ_STATUS bit because the clients are already flushed. The
       output carries error blocks, and ``flexe_valid`` stays 1 if the calendar is aligned. The
       lanes keep lock and the deskew stays aligned.

5.3 Elastic-buffer reset
------------------------

Each elastic buffer is reset as a pair. The reset of each side is synchronized into the other side,
and both pointers stay at zero until both sides are out of reset. After the reset, the core side
drops words until the first marker, so no stale word or stale marker reaches the deskew RAM.

A lane reset that begins and ends while lane_rxclk is stopped is the exception. The write side takes
its reset only at a lane clock edge, so its pointer and entries hold while the clock is stopped. Once
the core side is out of reset it reads the entries between the two pointers, and it does so again
after the first lane clock edge has reset the write pointer. A marker among those entries is written
into the deskew RAM and parks the partition on a marker from before the reset, with ``sts_lock`` at 0
from the first lane clock edge. The partition parks again on each marker written after the lane
locks, so the first read after relock starts at a fresh marker.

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
words, because a write that would reach ``rd_addr`` is an overflow. The lane that arrives last sets
the deskew backlog flag, because the flag is the AND of all eight lanes, and the lane that arrives
first then holds 83 more words. The headroom of the first lane is shared out as shown below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Use
     - Words
   * - Lane skew of 100 ns
     - 83
   * - Rows held up to the DSK backlog threshold
     - 32
   * - Rows held above the threshold, until idle deletion drains them
     - 12
   * - Total
     - 127

Without the backlog flag, the held rows grow at +20 ppm and full load until the deskew RAM
overflows. The 45 words beyond the skew are the margin against which the cycle model's backlog
figures are set (section 11).

6.4 Block buffer
----------------

80 slots of four visits give 320 entries, which is five banks of 64. Each bank holds 16 slots, each
read once in 16 cycles, so each bank reads one block per cycle and must write one per cycle at
full load. This is why the arrivals are paced (section 4.5). A row brings at most eight blocks, and
one inserted idle makes nine placements a cycle at most. The fill of a client cannot exceed 320, so
9 bits suffice. A client of n slots has 4n entries. It starts with about 2.4n blocks in hand
(LEAD_START of 36 cycles), and the planned thresholds of 2n and 3n hold it between two and three
visits, one visit clear of empty and of full.

A block enters the write pool at E6 and its write is captured by E12 at the latest (section 3.5).
LEAD_MIN therefore covers five cycles of pool wait, the bank write and the cycle in which the written
block can first be read, so 7 cycles. The entry flops take 5 banks x 64 rows x 4 bits (valid bit and
read position) = 1,280 flops, and the sync headers 320 x 2 = 640 flops.

6.5 Partition area
------------------

The plan's estimate of 20,000 instances is about 2,400 um2 of cells. With the deskew RAM of
8.36 x 33.6 = 281 um2, it needs (2,400 + 281) / 0.58 = 4,622 um2 at 58% utilization, which is a
square of 68 um. Synthesis gives 9,094 cells at EB_DEPTH 24, and the partition is floorplanned as a
square of 58.88 um at 58% utilization (section 12.1). The measured size replaces the estimate in the
outline below.

6.6 Outline
-----------

The outline is the S x S bounding box less its south-west quadrant of side Q = S/2, which the
SerDes PCS occupies. The die is a true L polygon. Each arm is a Q x Q square holding four partitions
as a 2 x 2 array with a 9.5 um channel between columns and between rows and a margin of at least 6 um
at the outer edges for the lane and core buses and the supply straps. Q is computed from the
partition abstract as 2 x 58.88 + 9.5 + 2 x 6 = 139.25 um, rounded up to a whole number of four-row
steps (1.08 um), so Q = 139.32 um and S = 278.64 um. The L covers 3 x 139.32 x 139.32 = 58,230 um2.
The first estimate, with the 68 um partition, gave Q = 156 um.

The corner quadrant (139.32 x 139.32 um, 19,410 um2) was planned to hold the top's 2,400 um2 of
cells and five banks of 8.36 x 28.0 = 234 um2, 3,570 um2 in all, which is 18% of it. The rest carries
the 512-bit convergence from both arms, the registers and the clock trunk, and is not filled to reach
a utilization figure. The synthesized top is far above its plan and does not fit the outline
(section 12.2). Its trial placements therefore use a grown quadrant side, set as ``TRIAL_Q`` in the
flow configuration, with the partitions and banks placed by the same rules: Q = 163.08 um in run R5,
where the corner and margins filled to about 76% and global routing overflowed on every layer, and
Q = 210.60 um in run R7. The derived Q remains the outline of the design.

Q is also derived from the top. The top's own cells are placed in the corner quadrant and in the
arm margins next to the inner corner, at no more than 60% of the area left to them after the five
banks and their 2 um halos (5 x 12.36 x 32.0 = 1,978 um2). With the two 6 um arm margins that run
along the inner edges, that area is Q^2 - 1,978 + 12Q um2, so the top's cell area A needs

    Q^2 + 12 Q - 1,978 >= A / 0.6

and Q is the larger of this and the partitions' 139.32 um, rounded up to four rows. For the RTL of
run R22, whose own logic is about 23,180 um2 at synthesis (39,624 um2 less the partitions' 15,300
and the banks' 1,147), the top's Q is 195.6 um, rounded to 196.56 um, so S = 393.12 um and the
die (3 Q^2) is 115,910 um2. The partitions' Q of
139.32 um holds a top of at most 0.6 x (139.32^2 + 12 x 139.32 - 1,978) = 11,460 um2 of cells,
about half of the present logic. The die area goal joins the limits from the first synthesis of the
rebuilt top, by this rule. The RTL after run R24 has 23,634 um2 of own logic, which gives
Q = 197.64 um, S = 395.28 um and a die of 117,185 um2 (run R26).

The flow computes both figures at each run of the top (``flow/dmp_top/config.mk``): the top's Q from
the synthesis report, as the module's area less that of the partitions and banks, and the outline
from the larger of the two. From run R23 on, the top is built in this outline. No stage repairs
setup (``SETUP_REPAIR = 0``) while the write scheduler misses core_clk in the RTL (section 3.7).
Runs R23 and R25 were trials (``TRIAL = 1``, congestion allowed in the global route, one router
pass). From run R26 on, the top takes the flow's own global route, which refuses overflow, and routes
in detail until the router's markers are gone.

6.7 Channels and pins
---------------------

A partition has 154 pins: 66 lane pins (``lane_rxclk``, ``lane_rst_n``, ``lane_rxdata``) and 88
core-side pins. A 9.5 um channel gives 263 tracks on each 36 nm layer (M2, M3) and 197 on each
48 nm layer (M4, M5). The fullest channel is the row channel of the west arm, which carries the core-side
buses of ``u_lane_0`` and ``u_lane_1`` towards the corner, 176 wires. They fit on one layer, with the
other layer of that direction left for local routing, and the top can also cross the partitions on
M6 and M7 (64 nm pitch, 920 tracks over a 58.88 um partition). The column channel and the west margin
of the west arm each carry one lane bus of 66 wires, and the column channel of the south arm carries
the 88-wire core bus of ``u_lane_5``. Channels wider than 10 um are therefore not needed.

The 88 core-side pins lie on the 29.4 um east half of the north edge, about one pin per seven M5
tracks, and the 66 lane pins on the 29.4 um lower half of the west edge, about one per nine M4 tracks.
The top has 991 ports. Each notch edge (139.32 um) takes four lanes (264 ports), the north edge
(278.64 um) takes the 333 FlexE ports, and the east edge takes the 130 AHB-Lite, clock, reset and test ports.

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

The instance powers that the sign-off's IR analysis of run R20 applied were read from its own
script. Each of ``u_lane_0`` to ``u_lane_7`` was loaded with 14.64 mW, which is the total of the
partition's own power analysis in its sign-off (func, TT, 9.88 mW of it in the deskew RAM). Each
bank was loaded with 9.9 to 10.0 mW from the register file's typical view, more than the 3 mW taken
above, so the top's figure of 1.89% errs on the high side.

6.10 Port budgets
-----------------

The budgets at the top ports are the requirements' and are relative to the mean clock arrival at
the registers. The budgets of the partition ports follow from them and from the floorplan, and are
used by the partition's constraints and its sign-off configuration. Every input and output budget
also has a minimum of 0 ps, except the partition's lane inputs. Both sets are listed below.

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
     - lane_rxclk at the partition pin
     - input 500 ps, minimum -60 ps
     - 425 ps at the top port plus the route from the top pin to the partition pin. The lane clock
       follows the same route, so only the spread between the 64 data repeaters and the clock net
       is added, 75 ps for the longest route around the arm. These inputs are timed against the
       clock at the partition pin rather than the mean arrival, so the partition closes their hold
       behind its own lane tree. The minimum covers a lane clock that reaches the pin up to 60 ps
       after the data, which the top must keep to.
   * - dsk_rd_en, dsk_realign (partition)
     - core_clk
     - input 350 ps
     - One register in the corner quadrant, with 60 ps of clock-to-output, about 250 ps of buffered
       wire to the far partition and 40 ps of skew between the top and partition trees.
   * - dsk_rdata, dsk_ready, dsk_backlog, dsk_parked, dsk_mfas, sts_* (partition)
     - core_clk
     - output 400 ps
     - ``dsk_rdata`` crosses the arm bus unregistered (about 250 ps) into a top input register
       (30 ps of setup at SS), with 100 ps kept for the skew between the two trees and 20 ps of
       rounding. Inside, 376 ps remain after the 24 ps uncertainty for the 240 ps of derated RAM
       clock-to-output and the route to the north-edge pins. The other outputs are registered and
       take the same budget.
   * - cfg_enable, lane_rst_n, core_rst_n (partition)
     - none
     - max delay 800 ps to the first synchronizer stage, no hold check
     - The release must reach every first stage within one core period. The timing of these inputs
       is not related to any clock.
   * - scan_in, scan_out (partition, func)
     - chain clock
     - input and output 400 ps
     - Chain 0 is timed against lane_rxclk and chain 1 against core_clk.
   * - Data ports (partition, shift)
     - scan_clk
     - input and output 2,000 ps
     - 20% of the shift period on every data port.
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
   * - scan_in of chains 1, 3 to 15 (top, func)
     - core_clk
     - input 100 ps
     - These chains run from the east edge to a partition's core chain with no top register
       between, up to about 300 um. The partition keeps 400 ps of the 800 ps period and the
       uncertainty 24 ps, which leaves about 270 ps for the route and 100 ps for the port.
   * - scan_in of the other chains (top, func)
     - lane_rxclk_i, core_clk or hclk
     - input 400 ps
     - The lane chains have the 1,216 ps period, and chains 16 and 17 start at top registers.
   * - scan_out (top, func)
     - chain clock
     - no setup check, output minimum 0 ps
     - Not sampled in func (see below). The hold check against the chain's clock stays.
   * - scan_in, scan_en (top)
     - scan_clk
     - input 2,000 ps, shift mode
     - Set here at 20% of the period.
   * - scan_out (top)
     - scan_clk
     - output 2,000 ps, shift mode
     - As for scan_in.

The chip's test logic samples ``scan_out`` only in shift mode. In func mode the port shows the
value of the last register of its chain, which no receiver samples, so it has no setup budget. Its
setup check is removed in func by a false path to the ``scan_out`` ports alone, which covers no
functional path, and the shift budget above times the port in the mode in which it is used. Run R20
missed the former func budget of 400 ps on the lane chains of lanes 0 to 3 by 409 ps at SS, because
those chains end in the west arm and their ports are on the east edge.

The partition's inputs are driven by a BUFx4_ASAP7_75t_R, the repeater that the top places at each
partition pin. Its outputs are loaded with 3 fF, one repeater input and about 12 um of stub. The top's
outputs are loaded with 4 fF.

Inside a partition, each Gray-pointer bus is held to 800 ps from launch to the first synchronizer
stage and to 200 ps of bit-to-bit skew, and the elastic-buffer read path into core flops to 800 ps.
These are ``set_max_delay -ignore_clock_latency`` constraints. No multicycle or false path lies inside
one clock unless a proof or a testbench assertion backs it, and each one has a written reason.


7 Floorplan
===========

7.1 Outline and partitions
--------------------------

The outline is the L of section 6.6. The west arm is [0, Q] x [Q, S], the south arm is [Q, S] x [0, Q]
and the corner quadrant is [Q, S] x [Q, S]. Each arm holds four partitions of one master, all in R0,
with one channel between columns and between rows. The array stands in the arm's outer corner, at
the 6 um margin from the arm's outer edges, so that the rest of the arm joins the corner quadrant as
one band along the notch and no top net crosses a partition to reach the core. With the partitions'
own Q the array fills the arm. The floorplan script computes the positions from the partition
abstract. They are listed below as the lower-left corner in um for the 58.88 um partition and
Q = 139.32 um. In the outline of Q = 196.56 um the west arm's array moves north by 57.24 um and the
south arm's east by 57.24 um, and the lane pins are reached across the band (run R25).

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 16 22 22

   * - Partition
     - Arm
     - Place
     - Lower left
     - Lane pins reached from
     - Core pins reach the corner
   * - u_lane_0
     - west
     - south row, west
     - (6.03, 145.35)
     - notch north edge, directly
     - along the row channel
   * - u_lane_1
     - west
     - south row, east
     - (74.41, 145.35)
     - notch north edge, directly
     - directly across the margin
   * - u_lane_2
     - west
     - north row, west
     - (6.03, 213.73)
     - up the west margin
     - over u_lane_3 on M6
   * - u_lane_3
     - west
     - north row, east
     - (74.41, 213.73)
     - up the column channel
     - directly across the margin
   * - u_lane_4
     - south
     - west column, north
     - (145.35, 74.41)
     - notch east edge, directly
     - directly across the margin
   * - u_lane_5
     - south
     - west column, south
     - (145.35, 6.03)
     - notch east edge, directly
     - up the column channel
   * - u_lane_6
     - south
     - east column, north
     - (213.73, 74.41)
     - over u_lane_4 on M6
     - directly across the margin
   * - u_lane_7
     - south
     - east column, south
     - (213.73, 6.03)
     - over u_lane_5 on M6
     - over u_lane_6 on M7

The corner quadrant holds the lane reorder and the front pipeline near the inner corner, where the
buses of both arms converge, the five banks and the output calendar near the north edge, and the
registers on the east side.

The column and row channels of each arm are narrow and carry the wires to the partitions' pins,
which cannot cross a partition below M6. Standard cells placed there crowd those wires, so the
floorplan script cuts the rows out of each channel.

7.2 Pins
--------

The partition pins are grouped by interface. The lane pins (``lane_rxclk``, ``lane_rst_n``,
``lane_rxdata[63:0]``) lie on the lower half of the west edge. The core pins (``core_clk``,
``core_rst_n``, ``dsk_*``, ``cfg_enable``, ``sts_*`` and the scan pins) lie on the east half of the
north edge.

At the top, lanes 0 to 3 enter on the north edge of the notch and lanes 4 to 7 on its east edge, each
lane's ``lane_rxclk[i]`` beside its ``lane_rxdata``, because the recovered clock comes from the PCS
with its data. Along the north edge of the notch the lanes lie in the order 2, 0, 3, 1 from west to
east, and along its east edge in the order 5, 7, 4, 6 from south to north, so that no lane bus crosses
another. The FlexE ports leave on the north edge. The AHB-Lite ports, ``core_clk``, ``hclk``,
``scan_clk``, the resets and the test ports enter on the east edge, with ``core_clk`` at the height of
the inner corner, where its trunk taps.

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

7.5 Die shape
-------------

The die is a true L polygon in the flow, so the notch is outside the block and the PCS can abut its
two inner edges. The abstract that OpenROAD writes covers the whole bounding box, so the hand-off LEF
is made from it with every obstruction clipped to the L and the L given as the macro's OVERLAP
shape. The die's notch obstructions reach every layer up to Pad, so the abstract also covers M8, M9
and Pad, where the top has no shape. Those covers are dropped, and the LEF obstructs no layer above
M7. The rectangular die with a blocked notch, which the plan kept in reserve, is not used.

7.6 Routing and ECO
-------------------

The top is routed by the flow's own global and detailed route steps, and the fill step follows.
The last hold, slew and capacitance misses are then repaired by a scripted ECO on the routed
database, which writes ``6_2_eco.odb``. The final report reads that database in place of the fill
step's. The ECO runs in two sessions, func and then shift, because a session holds the constraints
of one mode. The shift session reads the constraints with ``scan_en`` held, as the shift hold
repair after the clock tree does.

Each session reads the parasitics of its input from SPEF for the slow and the fast corner, and
repairs hold with the flow's margin (6 ps). The func session also repairs slew and capacitance.
Setup is never repaired, and the hold repair may not take any setup slack below 0 ps, so hold
endpoints on the core_clk paths that miss setup (section 3.7) stay open. Only new and resized
cells are legalized, with every other cell locked. The wires of each net whose pins changed or
moved are removed, and those nets are routed again incrementally with the flow's router settings.
Where the router finds no access point for a pin (DRT-1231), the wires of that pin's net are
removed as well and the route is run again. The filler cells are then placed again.

The extraction reorders the wires of a database in memory, and the detailed router then fails on
nets that the ECO did not touch (run R27). The input's SPEF therefore comes from an extraction
session of its own, and each ECO session writes its database before it extracts its result. A
clock that met setup before a session must still meet it afterwards, or the session stops and
leaves no database. A database with nothing to repair passes through with every cell and wire
unchanged. The figures before and after each session are written to ``6_2_eco.rpt`` in the
reports folder.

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
are open in ``shift``. The clock muxes select ``scan_clk`` when ``test_mode`` is 1. An open gate
passes every edge, so while ``test_mode`` is 1 each elastic-buffer entry is loaded on every
``scan_clk`` edge, and the words that the buffer holds when ``test_mode`` rises are overwritten at
the first edge. Shift is timed at 10 ns with 8 ps of hold uncertainty. A scan shift simulation
pushes a pattern through each chain at both levels.

``scan_en`` reaches about 20,000 scan flops at the top. Before the placement repair, the flow splits
its net by location into groups of at most 24 loads, with one buffer at the centre of each group,
level by level. On the top this gives 1,024, 64 and 4 buffers in three levels. The repair then
sizes the tree and buffers its long wires.


10 Verification
===============

10.1 Models
-----------

The specification and a Python reference model come before the RTL. The reference model takes the
lane words and gives the expected output blocks of each client, with the inserted and deleted idles
marked. A frame-level cycle model of the rate adapter and the deskew pacing is written before the
rate adapter's RTL. It gives the write pool wait, the deskew backlog and the slot fill for a set of
calendars that includes the worst one the registers accept, and the growth of the backlog at +20 ppm
and full load. Its method and figures are given in section 11.

10.2 Testbench runs
-------------------

The top-level testbench is self-checking, written from this specification and the interface
specification by an engineer other than the RTL's author, and runs its whole set in about one
minute of Verilator time. Its runs are listed below.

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
     - All lanes at +20 ppm with 100 ns of lane skew and the planned thresholds of section 4.4. All
       80 slots (seven clients of three slots and one of 59) for 30,000 cycles from the start, then
       eight clients of one or two slots for 20,000 cycles after an apply with a switch. Then every
       reset together, the lanes at +19.9 ppm with 6 words of skew, and the bring-up of the
       integration notes (section 8.1) with seven clients of 10, 8, 8, 9, 10, 8 and 9 slots on a
       fixed TS map and calendar, to 20,000 cycles after the release. Then every reset again, the
       lanes at +20 ppm with 81 words of skew, and the same bring-up with seven clients of three
       slots and one of 59 on a fixed TS map and calendar, to 30,000 cycles after the release.
       Two more such stages at +20 ppm and 81 words follow, with client 1 and then client 2 of 59
       slots on other fixed maps, to 33,000 and 30,000 cycles after the release.
     - No block lost in any stage, judged from each client's first block by the scoreboard,
       UNDERFLOW_COUNT and IRQ_STATUS. Over each stage INSERT_COUNT and DELETE_COUNT rise by no
       fewer idles than the scoreboard saw inserted and deleted from 1,024 cycles after the first
       counter read on, and by at most eight a cycle. Prints the blocks, inserted and deleted idles
       and lost blocks of each client.
   * - ppm_minus
     - All lanes at -20 ppm with 100 ns of skew and the planned thresholds. Seven clients of three
       slots and one of 30 for 6,000 cycles from the start, then eight clients of one or two slots
       for 20,000 cycles after an apply with a switch. Then two stages of every reset and the
       bring-up on fixed maps, each to 12,000 cycles after the release: seven clients of three slots
       and one of 30 with 81 words of skew, and clients of 5, 5 and 6 slots with lane skews of 72,
       24, 81, 79, 18, 49, 33 and 1 words.
     - As ppm_plus, and only idles between frames inserted.
   * - worst_calendar
     - The worst calendar the registers accept, with a one-slot client.
     - The 12-cycle bound on each block, no read before write, no block lost.
   * - reset_lane
     - lane_rst_n of each lane in turn in mid-traffic, falling at a random phase of core_clk, with
       a marker in the first lane cycle after each reset ends.
     - Blocks as before up to LANE_RESET_LATENCY and error blocks in every slot for one calendar
       period from it, STATUS within the status delay, lock on the third marker, recovery, restart
       in read order, no corrupted block.
   * - reset_core
     - core_rst_n alone in mid-traffic, flexe_cal_start in the first cycle after it ends. Then
       flexe_cal_start moved 1, 15 and 2 to 14 cycles off its phase, with pulses at the new phase
       after each move.
     - Recovery, ``flexe_valid`` behaviour, no corrupted block. The first group 0 of each new
       alignment carries error blocks only, no block leaves out of order, and every client
       restarts.
   * - reset_ahb
     - Power-up with every register at its reset value and 100 ns of lane skew, the bring-up of the
       integration notes (section 8.1), and CTRL.enable cleared for a frame and set again. Then
       hresetn alone in mid-traffic, a write and a read in the first cycle after it ends, an
       address phase presented during hresetn, a reset asserted during a data phase, and the
       bring-up again.
     - STATUS[8] set about a frame after the lanes lock with CTRL.enable at 0. With CTRL.enable at 0
       no client block leaves, the deskew stays aligned and IRQ_STATUS bit 1 stays 0. Register
       defaults, ``ahb_hreadyout`` high during the reset, no register changed by a phase during the
       reset, traffic stopped until reprogrammed. After each bring-up every client starts 64 blocks
       or more after row 1 of the first frame of its TS set, on blocks of its own stream.
   * - cal_switch
     - A calendar switch in which slots change owner, and switch with apply. Then an apply that
       gives every client another TS set of the same size, timed so that the line changes its map
       at the same frame as the design. Then two clients of 8 slots or more in turn removed by an
       apply with switch while the line keeps carrying them, and given the same TS and slots back
       by a second apply with switch. Between and after these, CTRL requests that meet on two
       identical calendars, among them an apply and a switch written in either order behind the
       transfer that carries CTRL.enable = 0.
     - Unchanged clients lose no block, changed clients restart in read order. After the last
       apply each client starts on the first block of row 1, 2 or 3 of the first frame of the new
       map (section 4.6). A client given its TS set back starts 64 blocks or more after row 1 of
       that frame, on blocks of its own stream, and IRQ_STATUS bit 2 stays 0. Requests that meet
       have the outcomes of the interface specification, section 8: one switch for each request
       that is taken, CTRL.cal_switch reading 1 until ``flexe_cal_sel`` changes, and the request
       written first carried out first.
   * - idle_insert
     - Each client in turn is the only one with an insert threshold, of 3n blocks against a delete
       threshold of 2n, while 24 calendar switches move the slots of every other client.
     - Idles are inserted for that client (INSERT_COUNT rises) and for no other. Over the switches
       INSERT_COUNT is held to the idles seen inserted in the same way as in ppm_plus. The other
       clients restart at every switch, and the inserting client loses no block (UNDERFLOW_COUNT 0).
   * - line_errors
     - BIP errors, Cm errors, one, two and three markers in a row with one FAS bit flipped
       (0xF6F7_2828) and the right MFAS, lane number and BIP-8, then loss of lock on one lane.
     - Counters and interrupts. No realignment and no block lost for up to three bad markers, then
       realignment and recovery.
   * - registers
     - Register access, reset values, ERROR cases, simultaneous requests.
     - The outcomes of the interface specification, sections 6 to 8.
   * - clock_stop
     - core_clk stopped for 40 lane words in mid-traffic, so every elastic buffer overflows, then
       given four single edges 8 lane words apart, so every buffer is also held full at the next
       read pointer. Then every lane clock stopped, a lane reset of every lane begun and ended
       while they are stopped, one edge of each lane clock, and the clocks back.
     - Lock kept and the deskew lost within a frame after the overflow, then recovery with no
       corrupted block. STATUS lane_lock showing the held lock after the reset and 0 after the
       single edge, IRQ_STATUS bit 0 at both, then relock and recovery with no corrupted block.
       A second bench top repeats the run with a monitor on each partition's deskew RAM write
       port, which checks that every word the lane sent is written in order except the words
       dropped after a stop of S lane cycles, S - EB_DEPTH to S - EB_DEPTH + 7 of them, with the
       least lowered by one for each single edge (section 3.2).

A 20 ppm offset takes about 0.64 ms to move a client's fill across the n blocks between its
planned thresholds, so the ppm runs above cannot show the rate adapter following the offset. Six
long runs of the same bench do, outside the sign-off and CI (``make bench-ppm-long``). Each lasts
2 ms after the start at +20 or -20 ppm, with 100 ns of skew and the planned thresholds, and must
lose no block. Their layouts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layout
     - Clients
     - Restart in mid-run
   * - small
     - Eight clients of one or two slots.
     - A lane reset at +20 ppm, none at -20 ppm.
   * - medium
     - Clients of 3, 4, 5, 6, 7, 8 and 8 slots and one of 23.
     - An apply that deals every client a new TS set, at both offsets.
   * - mixed_full
     - All 80 slots, clients of 1, 2, 3, 4, 5, 6 and 8 slots and one of 51.
     - None.

Three stages of the same kind with clients of one or two slots on fixed maps make up the run
small_fixed, which is left out of the sign-off and CI because the RTL of commit 77b92e2 loses
blocks in each of them (``make bench-small-fixed``, failing on any lost block). Their settings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Stage
     - Offset
     - Lane skews in words
     - Clients
   * - small_pair
     - -3.7 ppm
     - 0, 19, 20, 27, 29, 14, 0, 29
     - One of two slots and one of one, to 17,000 cycles after the release.
   * - small_seven
     - -19.5 ppm
     - 27, 0, 28, 22, 29, 14, 27, 27
     - Seven of 1, 2, 2, 1, 1, 1 and 1 slots, to 25,000 cycles.
   * - small_eight
     - -19.9 ppm
     - 6, 6, 5, 5, 1, 1, 6, 0
     - Eight of 2, 2, 1, 1, 2, 1, 2 and 1 slots, to 18,000 cycles.

The partition has a separate testbench for coverage and mutants at its level. It covers the word
aligner at all 64 offsets, lock and loss of lock, the BIP check and the pair reset of the elastic
buffer. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Stimulus
     - Checks
   * - lock
     - Lock, reads, BIP errors in two frames, four bad markers.
     - Parking on each new marker, one ``sts_bip_err`` pulse per error, loss of lock on the fourth
       bad marker, relock.
   * - resets
     - Core reset alone, lane reset alone, test mode with words held in the elastic buffer.
     - Status during the core reset, lock and parking after each reset, no held word read.
   * - overflow
     - Deskew RAM filled with one read, lane disabled and enabled.
     - ``sts_overflow`` timing and hold until ``dsk_realign``, lock follows the enable.
   * - offsets
     - Lock at every bit offset.
     - Lock on the third marker, parking, read data.
   * - lane_reset
     - Lane reset alone in mid-traffic with reads going on.
     - Running ends, parking on the first marker after the release.
   * - fill
     - Deskew RAM held at 127 words and drained one word at a time.
     - ``dsk_ready`` and ``dsk_backlog`` at every count, 127 words read.
   * - verify
     - A bad second or third marker before lock.
     - Return to the search, lock on three good markers from the next one.
   * - buffer_overflow
     - core_clk stopped 96 times for 36 lane words while running, each stop one pointer code on
       from the last, over two laps of the 48 codes.
     - One gap per stop of the length given in section 3.2, every other word in order, lock kept,
       no ``sts_overflow``, running kept, then parking after ``dsk_realign``.
   * - clock_stop
     - lane_rxclk stopped in mid-frame and again 20 words after a marker, each time a lane reset
       begun and ended while it is stopped, one lane_rxclk edge, then the clock back.
     - ``sts_lock`` 0 in the reset, showing the held lock after it and 0 after the single edge,
       any parking only on the marker held in the buffer, then lock, parking and the first read
       on a marker written after the reset.

It has no run of its own for the Gray pointers. The elastic buffer's assertions check that exactly
one bit of each pointer changes at every step, and every run that carries traffic takes the pointers
through many full cycles at the chosen depth. The resets run also writes words into the elastic
buffer while ``core_clk`` is stopped, gives one ``scan_clk`` edge with ``test_mode`` at 1, and
checks that none of those words is read from the deskew RAM.

10.3 Assertions and other checks
--------------------------------

Assertions in the RTL check the 12-cycle bound on each block through the write pool wait, that no
slot of a running client is read before its block is written, and that no bank is read and written
at one address in one cycle. The rate adapter asserts that each client's count of kept blocks and
inserted idle equals its blocks entering the write pool, and that a client taking the inserted idle
has a kept block in the row. The elastic buffer asserts that it never overflows. The partition's
buffer_overflow run and the overflow step of the top's clock_stop run turn the assertions of the
design off with ``$assertoff`` while ``core_clk`` is stopped and for eight lane cycles after it
returns, because that overflow is their purpose. A four-state simulation in Icarus checks that no
control output is unknown after reset. Each finding of the design review has a run or test that
covers it, as listed in the design review.


11 Cycle model
==============

11.1 Method
-----------

The cycle model is a Python model of the core's back half, stepped once per core cycle at 1.25 GHz.
Rows become ready at the lane rate of 822.3 MHz with the chosen ppm offset, and the deskew control
issues them under its pacing rule. Each row's blocks reach placement after the front latency of six
cycles, are placed in read order with idle insertion and deletion, and wait in the shared write pool
until the one-cycle matching grants them a bank. The calendar reads five slots a cycle. The model
records the pool wait, the deskew read to bank write latency, the underflows, the deskew backlog and
the client blocks delivered per cycle.

The figures of section 11.2 come from ``python3 model/cycle_model.py table --threads 2``. Each run is
40 frames (58,129 cycles) with the write pool, at 0, +20 and -20 ppm. The model paces on the sum of
pooled, in-flight and predicted blocks with a limit of 55, and its backlog flag is set above 8 rows
ready in all lanes. Its pool wait budget is 5 cycles, because it has one placement stage where the
RTL has two, so the RTL's budget of 4 cycles is one cycle tighter than the model's. The model counts
neither the lock settling nor the marked idle rows of the RTL's pacing. With ``order="rtl"`` the
model grants in the RTL's order, and ``python3 model/cycle_model.py orders`` compares that order with
the earlier one (forced blocks first, then oldest) and with three candidates per bank chosen a cycle
ahead. The RTL's order gives a worst wait of 4 cycles on every calendar, the earlier order 5, and the
preselection waits of 15 to 23 cycles at 2.2 to 3.3 blocks per cycle. The same report runs the RTL's
order with its priority taken from the previous cycle (``stale``), all banks offering at once in one
to five rounds (``offers1`` to ``offers5``) and every grant one cycle later (``delayed``), and run R8
gives their figures. The calendars are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Calendar
     - Clients
   * - single80
     - One client of 80 slots.
   * - blocks8x10
     - Eight clients of 10 slots, each in 10 consecutive slots and TS.
   * - interleave
     - Eight clients of 10 slots, slot s and TS s given to client s mod 8 (design review, C1).
   * - oneslot
     - One client of 1 slot, three of 13 and four of 10, with shuffled slots and TS.
   * - firstpos
     - Client 0 on the first slot of each read group with TS 0 to 15, the other slots shared by seven
       clients (design review, R2).

11.2 Figures
------------

The figures of the model are listed below. Where a range is given, it covers the three rates.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Calendar
     - Pool wait (cycles)
     - Latency (cycles)
     - Underflows
     - Blocks per cycle
   * - single80
     - 3
     - 10
     - 0
     - 5.0000 at all three rates
   * - blocks8x10
     - 5
     - 12
     - 22
     - 4.9995
   * - interleave
     - 5
     - 12
     - 0
     - 5.0000
   * - oneslot
     - 5 to 6
     - 12 to 13
     - 2 to 4
     - not recorded
   * - firstpos
     - 5 to 6
     - 12 to 13
     - 0
     - not recorded

The backlog report of the model gives the figures below at full load.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Deskew backlog
   * - +20 ppm, no backlog flag
     - Grows 13.2 rows per million cycles, extrapolated to 47 rows at 3.6 million cycles, past the
       45-word margin of section 6.3.
   * - +200 ppm, backlog flag
     - Held at 9 rows.
   * - +200 ppm, no backlog flag
     - Grows 131.6 rows per million cycles.
   * - Static slot-to-bank table with pacing per bank, interleave calendar
     - Deadlock, and the deskew RAM overflows.

The tenfold offset builds within one run the backlog that +20 ppm builds over ten runs.

11.3 What the model shows
-------------------------

The model shows that the write pool with its matching carries a single 80-slot client and the
interleaved calendar at the full rate of five blocks a cycle with no loss, within 12 cycles in the
model's own count. It shows that the deskew backlog grows without the backlog flag and is held with
it, and that the static slot-to-bank table deadlocks on the interleaved calendar.

It does not show that the design meets its requirements. The blocks8x10 and oneslot calendars lose
blocks in the model, and the oneslot and firstpos calendars exceed 12 cycles. The model's wait budget
is looser than the RTL's, and its pacing rule and backlog threshold differ from those of the RTL
(PACE_LIMIT of 15 on the predicted pool content, and 32 words per lane). The +20 ppm figure is
extrapolated and not run to its end, and the calendars are a chosen set, not a proof over every
calendar that the registers accept.

11.4 Write-scheduler forms
--------------------------

The matching of section 4.2 lets the five banks choose in turn, each with a priority select over
the write pool, and run R8 put that chain at about 1.14 ns at the slow corner without wires. Four
forms of the write scheduler were modelled for a pipeline with a one-stage slot lookup and a
registered write select, the turn form as the reference and three forms with a shorter round. Latency is counted from E0 as in section 3.5. A block enters
the scheduler at E6, and its first round is the next cycle. A block granted in round k is written
at E(7 + k), and its bank is marked used in its read row at the grant, so the bound of E12 allows
five rounds. The wait given below is the number of cycles from E8 to the block's write edge, and the
bound allows a wait of 4. The form ``turn immediate`` is the model of section 11.1, in which the
grant drives the write in the same cycle. It writes a block granted in round k at E(6 + k), and its
wait is counted from E7, so the bound allows it a wait of 5.

The forms are described below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Form
     - One round
   * - turn
     - The matching of section 4.2. Banks 0 to 4 choose in turn, and each takes the first block in
       pool order that is free for it and not taken by a lower bank. The pool order puts blocks
       within one cycle of the wait limit first, then blocks with fewer free banks, then older
       blocks.
   * - offers2
     - Each bank has a write queue of two blocks and writes its head in every cycle. Every pending
       block offers to one bank, chosen from the free banks of its read row and the queue
       occupancies registered at the end of the previous cycle. A bank accepts two offers when its
       queue will be empty after this cycle's write and one otherwise, in pool order and never two
       blocks of one read row. The bank is marked used in the read row at acceptance. With rule
       ``fewest`` a block offers to its free bank with room that holds the fewest blocks, ties
       rotated by the block's payload place and the cycle. With rule ``spread`` the free banks with
       room of a read row are listed, those that will be empty first, in rotation from the row's
       rank in pool order plus the cycle, and the n-th pending block of the row offers to the n-th
       listed bank.
   * - lists4, lists6, lists8
     - At the end of each cycle the first K blocks in pool order that can use each bank are
       registered from that cycle's state, with the blocks in the slot-lookup stage included. In the
       next cycle the banks choose in turn, and each takes its first listed block that is still
       pending, still free for the bank after the previous cycle's grants, and not taken by a lower
       bank.
   * - rows
     - Each read row with n pending blocks offers to n of its free banks, the first in rotation from
       a start bank. Each bank takes the offering row of highest rank. A row ranks higher with a
       block within one cycle of the wait limit, then with fewer free banks beyond its pending
       count, then with an older block. A row that wins m banks writes its m oldest blocks. With rule
       ``rotate`` the start bank is the row address plus the cycle. With rule ``tile`` it is the
       cycle plus the pending blocks of all higher ranked rows, so successive rows offer to
       successive banks.

The logic that one round needs is listed below. The pool and row sizes are those of the write pool
(24 entries) and of the read rows (64).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Form
     - Serial chain in one round
     - Widths
   * - turn
     - Five priority selects over 24 entries in series, each masked by the grants of the lower
       banks, then the update of the read rows' bank flags and of each entry's free banks.
     - 24 entries, 5 banks, pool order over 276 entry pairs
   * - offers2
     - None over the banks. Each entry picks one of five banks from its free mask, the 2-bit queue
       occupancies and a rotation (``spread`` adds the entry's rank in its read row, a count of
       up to four). Each bank then makes two priority selects over 24 entries in series, the second
       masked by the row of the first.
     - 24 entries, 5 queues of 2, up to 10 acceptances a round
   * - lists
     - Five selects over K listed entries in series, each comparing its entries with the picks of
       the lower banks, after a flag lookup for each listed entry. Forming the lists in the cycle
       before takes a first-K select over 24 entries for each bank, with no chain over the banks.
     - 5 lists of K entry numbers of 5 bits, 24 entries
   * - rows
     - None over the banks. Each row finds its start bank (``tile`` adds a sum of the pending counts
       of the higher ranked rows) and decodes its first n free banks. Each bank makes one priority
       select over the rows. The update decodes each row's won banks into its count, its free banks
       and the entries of its blocks.
     - up to 23 rows with pending blocks in the runs, 5 banks, 3-bit counts

The figures below come from ``python3 model/cycle_model.py schedulers --seeds 30 --frames 40
--threads 8``. Each form ran the five calendars of section 11.1 and a random calendar drawn from the
run's seed, at +20 and -20 ppm and with seeds 1 to 30, which also draw the client traffic and the
gearbox remainders. That gives 360 runs of 40 frames (58,129 cycles) for each form. Every form is
paced by the rule of section 11.1 with its limit of 55, on the blocks placed and not yet written, so
a block held in a write select register or a bank queue is counted. Latency is the latest write edge in
cycles from E0. The counts give the worst run and the total of the 360 runs. Lost blocks are those placed late or not placed because their entry
was occupied. Idle banks are bank cycles without a write while rows were held in the deskew RAMs.
The rate is the least number of client blocks per cycle on the five full calendars.

.. list-table::
   :header-rows: 1
   :widths: 16 7 9 14 14 12 14 14

   * - Form
     - Wait
     - Latency
     - Over bound
     - Underflows
     - Lost blocks
     - Idle banks
     - Rate
   * - turn immediate
     - 7
     - 14
     - 25 / 81
     - 33 / 1,030
     - 9 / 182
     - 4 / 86
     - 4.9993
   * - turn
     - 6
     - 14
     - 21 / 346
     - 1,700 / 89,200
     - 106 / 6,714
     - 1,787 / 96,520
     - 4.8800
   * - offers2 fewest
     - 22
     - 30
     - 170,121 / 13,208,127
     - 95,420 / 10,420,157
     - 2,118 / 329,873
     - 91,641 / 10,523,139
     - 3.2812
   * - offers2 spread
     - 7
     - 15
     - 82 / 3,941
     - 5,433 / 758,072
     - 340 / 50,413
     - 5,481 / 767,465
     - 4.8512
   * - lists4
     - 22
     - 30
     - 151,061 / 37,856,043
     - 159,770 / 35,485,385
     - 7,771 / 1,465,007
     - 174,401 / 36,492,423
     - 2.1468
   * - lists6
     - 16
     - 24
     - 29,814 / 3,416,416
     - 42,591 / 7,733,597
     - 2,569 / 413,489
     - 49,919 / 7,943,169
     - 4.2213
   * - lists8
     - 13
     - 21
     - 4,521 / 296,102
     - 13,346 / 1,970,816
     - 827 / 132,805
     - 13,389 / 2,000,010
     - 4.7506
   * - rows rotate
     - 15
     - 23
     - 2,913 / 483,325
     - 16,561 / 3,406,335
     - 1,028 / 219,767
     - 16,596 / 3,434,600
     - 4.6889
   * - rows tile
     - 10
     - 18
     - 627 / 95,267
     - 10,541 / 2,231,427
     - 666 / 149,265
     - 10,545 / 2,258,859
     - 4.7714

The worst wait and the blocks over the bound of each calendar are listed below for the turn forms
and the better rule or list length of each other form.

.. list-table::
   :header-rows: 1
   :widths: 19 13 13 13 13 13 16

   * - Form
     - single80
     - blocks8x10
     - interleave
     - oneslot
     - firstpos
     - random
   * - turn immediate
     - 3, 0
     - 6, 6
     - 5, 0
     - 7, 59
     - 6, 16
     - 4, 0
   * - turn
     - 2, 0
     - 4, 0
     - 5, 8
     - 6, 122
     - 6, 216
     - 4, 0
   * - offers2 spread
     - 3, 0
     - 5, 3
     - 6, 312
     - 6, 618
     - 7, 3,005
     - 5, 3
   * - lists8
     - 3, 0
     - 5, 2,221
     - 6, 2,950
     - 9, 40,614
     - 13, 248,656
     - 7, 1,661
   * - rows tile
     - 3, 0
     - 8, 4,382
     - 10, 32,790
     - 9, 28,302
     - 9, 28,228
     - 8, 1,565

No form keeps the bound in every run, the reference included. Over 30 seeds the turn form with the
write in the grant cycle reaches a wait of 7 on oneslot, two cycles past its bound. With the write
select registered, the turn form keeps the bound on single80, blocks8x10 and
the random calendars and exceeds it by up to two cycles on interleave, oneslot and firstpos. Its
losses rise because the pacing counts the up to five blocks in the write select register, so fewer
blocks reach the pool and banks are left idle while rows are held.

Each form without a chain over the banks leaves write slots unused that the turn form fills. At
full load every bank must write in every cycle, so a lost slot is not made up, and it turns into
waits past the bound and, through the pacing, into underflows. The offers2 form with the ``spread``
rule comes nearest to the turn form, with a wait of 7 and a rate 0.6% lower, but with eleven times
the blocks over the bound and eight times the underflows. The ``fewest`` rule sends every block
that can use the least occupied bank to that bank, which takes at most two, and on single80 the rate
falls to 3.28 blocks a cycle. The candidate lists improve with K and still wait 13 cycles at K = 8.
They are formed before the previous cycle's grants are known, so its granted blocks hold places at
the head of each list. The row matching waits 10 cycles with tiled offers and 15 with offers
rotated by row address.

The pacing count decides much of the difference between the turn form and its registered version.
With the pacing on the blocks not yet granted (``--pace-pool``), in which a block in a write select
register or a bank queue is not counted, the figures are as listed below for the same runs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 24 20

   * - Form
     - Wait
     - Over bound
     - Underflows
     - Rate
   * - turn immediate
     - 7
     - 25 / 81
     - 33 / 1,030
     - 4.9993
   * - turn
     - 7
     - 503 / 4,871
     - 33 / 1,030
     - 4.9993
   * - offers2 spread
     - 13
     - 23,470 / 3,621,006
     - 9 / 134
     - 4.9999
   * - lists8
     - 13
     - 15,512 / 2,046,450
     - 5,470 / 468,568
     - 4.8908
   * - rows tile
     - 18
     - 6,974 / 1,005,070
     - 2,063 / 263,027
     - 4.9026

The registered turn form then has exactly the underflows of the form that writes in the grant
cycle (1,030), and 4,871 of its blocks pass the bound. The offers2 form keeps the full rate with this count, and its
queues then hold blocks up to 9 cycles past the bound. Under either count the turn form has the
fewest blocks over the bound, and no form without a chain over the banks comes near it.

11.5 Write-scheduler forms under the RTL's pacing
-------------------------------------------------

Four forms of section 11.4 and two new ones were run with the pacing of section 4.5 in place of
the model's own (``--pacing rtl``). The model predicts the write pool content at the arrival of a
row issued now, drains the prediction by five blocks a cycle and corrects it each cycle with its
count of the blocks between placement and bank write, which stands for ``ra_queued``. A negative correction is
cut at the lowest prediction still held. A row is issued only while the prediction plus the row's
blocks and one stays within the limit, and a row with a block of a client that wants an idle is
marked and counted with one more block, at most one row in 16 cycles. Only marked rows carry an
inserted idle. The model reads a row in its issue cycle and places it in one stage, so its
prediction spans 9 cycles where the RTL's PACE_DELAY is 11. It counts a row's blocks from the
block lock seen at placement, with no slips and no hold after an apply.

The pacing was first checked with the write in the grant cycle (``turn immediate``) and a
PACE_LIMIT of 15, on single80, blocks8x10 and interleave at seed 1, for 12 frames at 0, +20 and
-20 ppm. No block passed the bound, as in the RTL testbench at its default seed, and the worst pool
waits were 2, 4 and 4 cycles. blocks8x10 lost 5 blocks at each rate, placed too late for their
slots (section 4.3).

A registered write select keeps a granted block in the count for one more cycle, until its bank
write. The bound of E12 still allows five rounds, with the first at E7, and in those rounds the
banks write 25 blocks, less 10 kept back for read-row conflicts, as in the RTL. The count at a
row's arrival holds besides the pool the blocks granted in the cycle before, up to five, which are
written at E7 and take no round. The prediction drains them with the other blocks, so it covers
the six write edges from E7 to E12, or 30 blocks, and with the same 10 kept back the limit is 20.
The registered forms were therefore paced with a limit of 20 on the blocks not yet written.
``turn immediate`` kept the RTL's 15, although its six rounds from E7 to E12 are one more than the
RTL's. The count and limit of the registered turn form are compared below over the 360 runs of the
main table, run by its command with ``--forms turn`` and either ``--registered-limit 15`` or
``--pace-pool``. Counting the written blocks against 15 instead leaves 10 places for the pool when the
register holds five, and it loses blocks through held rows. Counting only the blocks not yet
granted against 15 gives the bound figures of the limit of 20 and the losses of ``turn
immediate``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 18 16

   * - Count and limit of the registered turn form
     - Wait
     - Over bound
     - Lost blocks
     - Rate
   * - Blocks not yet written, limit 20
     - 5
     - 1 / 7
     - 11 / 636
     - 4.9972
   * - Blocks not yet written, limit 15
     - 7
     - 43 / 1,724
     - 1,064 / 240,232
     - 4.7160
   * - Blocks not yet granted, limit 15 (``--pace-pool``)
     - 5
     - 1 / 7
     - 11 / 648
     - 4.9973

Two forms were added. In ``rows turn K`` the K read rows first in the pool order choose in turn.
The order and the bank demand are registered in the previous cycle from its row flags and pending
counts, which include the blocks in the placement stage. Each of the K rows takes up to its pending
count of its free banks not taken by an earlier row, the banks that the fewest other pending rows
can use first. Every other row then offers to the banks left as in ``rows tile``, and each such
bank takes its first offering row in the pool order. In ``rows2`` the tiled offers of ``rows tile``
are made twice in one round, and a row that won fewer banks than it offered offers its remaining
blocks again to the banks that took no row. The logic of one round is listed below in the terms of
section 11.4.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Form
     - Serial chain in one round
     - Widths
   * - rows turn K
     - A chain of K steps over rows, not over banks. Each step masks the row's free banks with the
       banks taken so far and takes the first n of them in the row's registered bank preference,
       where n is the row's pending count. The tiled offers of the other rows follow the chain,
       since they need the banks left, and each bank then makes one priority select over the rows.
     - K rows, 5-bit masks, 3-bit counts, a registered bank order for each of the K rows
   * - rows2
     - None over the banks. The offers and bank selects of ``rows tile`` twice in series, the second
       pass on the banks that took no row and the rows' remaining counts.
     - as rows tile, twice

The figures below come from ``python3 model/cycle_model.py schedulers --pacing rtl --seeds 30
--frames 40 --threads 7 --forms "turn immediate,turn,offers2 spread,rows tile,rows turn 4,rows
turn 6,rows2"``. The runs, columns and counts are those of section 11.4, with 360 runs of 40
frames (58,129 cycles) for each form.

.. list-table::
   :header-rows: 1
   :widths: 16 7 9 14 14 12 14 14

   * - Form
     - Wait
     - Latency
     - Over bound
     - Underflows
     - Lost blocks
     - Idle banks
     - Rate
   * - turn immediate
     - 5
     - 12
     - 0 / 0
     - 121 / 5,858
     - 11 / 648
     - 100 / 6,767
     - 4.9973
   * - turn
     - 5
     - 13
     - 1 / 7
     - 122 / 5,729
     - 11 / 636
     - 95 / 6,290
     - 4.9972
   * - offers2 spread
     - 7
     - 15
     - 88 / 4,646
     - 4,461 / 621,130
     - 278 / 40,065
     - 4,495 / 626,799
     - 4.9154
   * - rows tile
     - 12
     - 20
     - 659 / 105,379
     - 9,537 / 2,089,892
     - 611 / 138,755
     - 9,571 / 2,114,542
     - 4.8275
   * - rows turn 4
     - 6
     - 14
     - 8 / 327
     - 853 / 60,223
     - 53 / 4,220
     - 876 / 62,747
     - 4.9835
   * - rows turn 6
     - 5
     - 13
     - 8 / 255
     - 177 / 8,122
     - 16 / 849
     - 144 / 9,077
     - 4.9962
   * - rows2
     - 8
     - 16
     - 98 / 7,902
     - 1,131 / 134,666
     - 82 / 10,057
     - 1,136 / 140,657
     - 4.9780

The worst wait and the blocks over the bound of each calendar are listed below.

.. list-table::
   :header-rows: 1
   :widths: 19 13 13 13 13 13 16

   * - Form
     - single80
     - blocks8x10
     - interleave
     - oneslot
     - firstpos
     - random
   * - turn immediate
     - 2, 0
     - 5, 0
     - 4, 0
     - 5, 0
     - 5, 0
     - 5, 0
   * - turn
     - 3, 0
     - 5, 4
     - 4, 0
     - 5, 1
     - 5, 1
     - 5, 1
   * - offers2 spread
     - 3, 0
     - 5, 1
     - 6, 365
     - 6, 579
     - 7, 3,700
     - 5, 1
   * - rows tile
     - 3, 0
     - 12, 5,336
     - 10, 32,104
     - 9, 31,467
     - 11, 34,748
     - 8, 1,724
   * - rows turn 4
     - 3, 0
     - 4, 0
     - 6, 47
     - 5, 101
     - 6, 176
     - 5, 3
   * - rows turn 6
     - 3, 0
     - 4, 0
     - 5, 44
     - 5, 144
     - 5, 65
     - 5, 2
   * - rows2
     - 3, 0
     - 7, 636
     - 7, 469
     - 7, 2,871
     - 8, 3,887
     - 5, 39

Under the RTL's pacing the turn form with the write in the grant cycle keeps its bound in every run,
but it reaches a wait of 5 on four calendars, one more than the RTL's budget of four cycles. With the
registered write select and the limit of 20, the turn form loses 636 blocks against 648,
and 7 of its blocks, one in each of 7 runs, are written one cycle past the bound. Both turn forms
lose blocks only on blocks8x10 (505 and 517), oneslot (92) and the random calendars (39). Against
section 11.4 the turn forms pass the bound with far fewer blocks (0 and 7 against 81 and 346), the
registered form loses a tenth as many blocks (636 against 6,714), and ``turn immediate`` loses more
(648 against 182).

No form without a chain over the banks matches the turn form. The closest are the ``rows turn``
forms, which keep a serial chain of K steps over rows. With K = 6, 255 blocks in 126 runs pass the
bound, 36 times as many as in the turn form, and 849 blocks are lost against 636, the excess on
blocks8x10. With K = 4, 327 blocks pass the bound and 4,220 are lost, most of them on firstpos and
oneslot. ``rows2`` has no chain over the banks. It passes the bound with 7,902 blocks, 13 times fewer
than ``rows tile``, and loses 10,057. ``offers2 spread`` passes the bound with 4,646 blocks and loses
40,065. Against section 11.4, ``offers2 spread`` and ``rows tile`` pass the bound with 18% and 11%
more blocks and lose 21% and 7% fewer.
11.6 Fill rule for small clients
--------------------------------

A client of one or two slots is held by its lead, and larger clients keep the count rule of section
4.4 (in the model, insert below n and delete above 3n blocks). The lead is the time in cycles from
the placement of a client's next block to the read of the slot that the block takes. In the model it
must stay between LEAD_MIN (8 cycles) and 64 cycles, the four visits that a slot holds. Below that
the block is late and its slot underflows, and above it the block is discarded as an overflow.

Without inserts and deletes the lead of a one-slot client follows a sawtooth. A chunk of its TS
arrives about every 15.3 cycles and every block adds a visit of 16 cycles, so the lead rises by
0.7 cycles for each chunk that completes a block and falls by 15.3 cycles for each chunk that
completes none. One chunk in 33 completes no block because of the 64/66 packing, and the one or two
GMP stuff chunks of each frame fall in between. Over a run of 24 frames the lead of the one-slot client
spans 33 to 36 cycles, and a 3,000-cycle stretch alone spans up to 36. A two-slot client spans 25
to 27 cycles with its slots eight groups apart and up to 35 cycles with both slots in one group. An
insert or delete moves the whole sawtooth by one slot spacing (16 cycles for one slot) and is allowed
only between frames, which may be 190 blocks, or 3,000 cycles of a one-slot client, apart. A one-slot
client thus has 56 - 36 - 16 = 4 cycles to spare in its range of 56 cycles.

The remaining losses of a one-slot client under a rule that compares its present lead come from the
start. The first block is placed LEAD_START or up to one visit more ahead of its read, whatever the
phase of the sawtooth. The one-slot client of ``oneslot`` starts in the same cycle at every seed of a rate, with
a lead of 33 or 34 cycles, and at the seeds whose gearbox phase puts that start at a low point of
the sawtooth its lead climbs to 65 to 67 cycles within 2,500 cycles. Unless a frame gap falls while
the lead lies between the delete threshold and 64, a block is then discarded. The deskew backlog stays at
2 rows or less in these runs and the backlog flag is never set (the runs without fill inserts and
deletes delete no idle), so the backlog plays no part. Neither holding the start until the backlog
has drained nor gating the backlog deletion on the lead can remove these losses. A delete inside a
long frame is not possible, because the blocks between a start and a terminate are the packet's data,
and only the idles between frames may be removed.

The rule chosen (``held``) has three parts.

1. A client of one or two slots does not start on its first locked block. For OBSERVE_CYCLES its
   pointer advances for each arriving block as if the block had been placed, without a write, and
   the least and greatest lead are recorded. The next block is placed in the slot that brings the
   middle of the recorded range nearest to 36 cycles, the middle of 8 to 64, and the client runs
   from there. Its slots carry error blocks for those cycles longer.
2. The least and greatest lead are held from then on. A block whose lead lies outside the held
   values replaces them, and the held values move toward each other by one cycle every 1,024
   cycles, so they follow the slow drift of a ppm offset. Between frames, an idle is inserted when
   the held least lead is below LEAD_MIN + 2, and an arriving idle is deleted when the held greatest
   lead is above 64 - 2. Either moves the held values by the slot spacing. With a span of at most
   36 cycles and a spacing of at most 16, a delete leaves the least lead at 63 - 36 - 16 = 11 or
   more and an insert leaves the greatest at 9 + 36 + 16 = 61 or less, so neither causes a loss or
   calls for the opposite action.
3. A client of one or two slots does not delete on the deskew backlog flag. Such a delete moves its
   lead by a whole visit and relieves the write pool by one block only, as the delete of a larger
   client does. A calendar of small clients alone uses at most 16 slots and does not hold rows.

The thresholds of the chosen rule depend on the client's size only through its slot spacing, which
the held values take from the pointer. Software sets them for a client of n slots as listed below,
in the model's cycles (the RTL's values are one cycle lower, as stated at the end of this section).
The rule needs the span of the sawtooth plus the largest slot spacing plus both margins to fit in
the range, which holds for n of 1 and 2 and leaves clients of three or more slots on the count rule.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Slots n
     - Insert below (held least lead)
     - Delete above (held greatest lead)
     - Room used of 56 cycles
   * - 1
     - LEAD_MIN + 2 = 10
     - 64 - 2 = 62
     - 36 span + 16 spacing + 2 x 2 margin = 56
   * - 2
     - LEAD_MIN + 2 = 10
     - 64 - 2 = 62
     - at most 35 span + 16 spacing + 2 x 2 margin = 55
   * - 3 or more
     - count rule, n blocks
     - count rule, 3n blocks
     -

The other rules that were run are listed below with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rule
     - Insert and delete of clients of one or two slots
   * - count
     - The count rule for every client, as in section 4.4.
   * - none
     - No insert or delete by fill for any client, to show the sawtooth alone. Backlog deletes stay.
   * - lead-18-52
     - Insert below a present lead of 18 cycles and delete above 52, the best pair of an earlier
       search over thresholds.
   * - lead
     - Insert below a present lead of 64 - g - 36 and delete above LEAD_MIN + g + 36, with g the
       widest spacing in cycles between consecutive reads of the client (12 and 60 for one slot,
       20 and 52 for the two-slot client of ``twoslot``). No insert or delete can then push the
       sawtooth out of range, but the start is as before.
   * - low-start
     - As ``lead``, with the first block of a small client 16 cycles instead of LEAD_START ahead, to
       leave room for the climb after a start at a low point.
   * - centred-18
     - The centred start of part 1 with the thresholds of ``lead-18-52``, and no backlog delete.
   * - centred
     - The centred start of part 1 with the thresholds of ``lead``, and no backlog delete.
   * - held
     - The chosen rule.

The figures of this section were taken with an observation of 1,500 cycles and with the backlog
flag deleting idles of every larger client, before the present OBSERVE_CYCLES and backlog rule of
section 4.4, and the reports have not been run again since. The figures below come from
``python3 model/cycle_model.py fill --seeds 30 --threads 3``. Each rule
ran the ``oneslot`` calendar and ``twoslot`` (sizes 2, 13, 13, 12, 10, 10, 10 and 10, shuffled as
``oneslot``) at +20 and -20 ppm with seeds 1 to 30, 60 runs of 24 frames (34,877 cycles) for each
calendar, with the banks choosing in turn and writing in the grant cycle and a pacing limit of 55.
A run fails when any block is late, underflows or is discarded. The inserts and deletes count all
clients, the small-client column counts those of the client of one or two slots, and the lead range
is that of the small client over all its placed blocks.

.. list-table::
   :header-rows: 1
   :widths: 12 11 8 8 7 6 8 8 8 9 8

   * - Rule
     - Calendar
     - Failed runs
     - Underflows
     - Overflows
     - Late
     - Inserts
     - Deletes
     - Small-client inserts and deletes
     - Least blocks per cycle
     - Lead (cycles)
   * - ``count``
     - ``oneslot``
     - 19 of 60
     - 48
     - 7
     - 24
     - 74
     - 79
     - 79
     - 4.9998
     - 8 to 64
   * - ``count``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 78
     - 0
     - 2
     - 5.0000
     - 13 to 48
   * - ``none``
     - ``oneslot``
     - 9 of 60
     - 0
     - 9
     - 0
     - 0
     - 0
     - 0
     - 5.0000
     - 14 to 64
   * - ``none``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5.0000
     - 13 to 46
   * - ``lead-18-52``
     - ``oneslot``
     - 3 of 60
     - 0
     - 3
     - 0
     - 106
     - 49
     - 81
     - 4.9999
     - 8 to 64
   * - ``lead-18-52``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 104
     - 0
     - 28
     - 5.0000
     - 13 to 50
   * - ``lead``
     - ``oneslot``
     - 9 of 60
     - 0
     - 9
     - 0
     - 74
     - 3
     - 3
     - 5.0000
     - 9 to 64
   * - ``lead``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 117
     - 0
     - 41
     - 5.0000
     - 14 to 51
   * - ``low-start``
     - ``oneslot``
     - 26 of 60
     - 52
     - 25
     - 26
     - 87
     - 2
     - 15
     - 4.9999
     - 8 to 64
   * - ``low-start``
     - ``twoslot``
     - 48 of 60
     - 192
     - 0
     - 48
     - 104
     - 42
     - 70
     - 5.0000
     - 8 to 62
   * - ``centred-18``
     - ``oneslot``
     - 1 of 60
     - 2
     - 1
     - 1
     - 106
     - 43
     - 75
     - 4.9999
     - 8 to 64
   * - ``centred-18``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 76
     - 0
     - 0
     - 5.0000
     - 21 to 54
   * - ``centred``
     - ``oneslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 74
     - 3
     - 3
     - 5.0000
     - 10 to 63
   * - ``centred``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 76
     - 0
     - 0
     - 5.0000
     - 21 to 54
   * - ``held``
     - ``oneslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 74
     - 1
     - 1
     - 5.0000
     - 13 to 63
   * - ``held``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 76
     - 0
     - 0
     - 5.0000
     - 21 to 54
   * - ``none``
     - ``oneslot``
     - +20 of 9
     - +20/11
     - +20/12
     - +20/17
     - +20/27
     - -20/9
     - -20/11
     - -20/12
     - -20/27
   * - ``lead``
     - ``oneslot``
     - +20 of 9
     - +20/11
     - +20/12
     - +20/17
     - +20/27
     - -20/9
     - -20/11
     - -20/12
     - -20/27

A rule may pass these runs by the chance that every seed starts the small client in the same cycle.
With ``--lock-spread 96`` every client locks after up to 96 more blocks, drawn from the seed, so the
start falls at a different point of the stuff pattern in every run. The figures are listed below.
The centred start delays a small client by its observation, and where it then starts after the third
frame its empty slots lower the least rate to 4.9977 blocks per cycle. No block is lost there.

.. list-table::
   :header-rows: 1
   :widths: 12 11 8 8 7 6 8 8 8 9 8

   * - Rule
     - Calendar
     - Failed runs
     - Underflows
     - Overflows
     - Late
     - Inserts
     - Deletes
     - Small-client inserts and deletes
     - Least blocks per cycle
     - Lead (cycles)
   * - ``count``
     - ``oneslot``
     - 21 of 60
     - 50
     - 11
     - 25
     - 74
     - 82
     - 82
     - 4.9998
     - 8 to 64
   * - ``count``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 72
     - 21
     - 21
     - 5.0000
     - 13 to 56
   * - ``lead-18-52``
     - ``oneslot``
     - 8 of 60
     - 2
     - 8
     - 1
     - 107
     - 53
     - 86
     - 4.9999
     - 8 to 64
   * - ``lead-18-52``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 74
     - 7
     - 9
     - 5.0000
     - 14 to 57
   * - ``lead``
     - ``oneslot``
     - 18 of 60
     - 0
     - 18
     - 0
     - 74
     - 2
     - 2
     - 5.0000
     - 10 to 64
   * - ``lead``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 78
     - 7
     - 13
     - 5.0000
     - 14 to 57
   * - ``low-start``
     - ``oneslot``
     - 21 of 60
     - 48
     - 23
     - 21
     - 84
     - 2
     - 12
     - 4.9999
     - 8 to 64
   * - ``low-start``
     - ``twoslot``
     - 10 of 60
     - 40
     - 0
     - 10
     - 153
     - 10
     - 91
     - 5.0000
     - 8 to 62
   * - ``centred-18``
     - ``oneslot``
     - 2 of 60
     - 4
     - 1
     - 2
     - 105
     - 38
     - 69
     - 4.9976
     - 8 to 64
   * - ``centred-18``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 72
     - 3
     - 3
     - 5.0000
     - 21 to 54
   * - ``centred``
     - ``oneslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 74
     - 2
     - 2
     - 4.9977
     - 10 to 62
   * - ``centred``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 72
     - 3
     - 3
     - 5.0000
     - 21 to 54
   * - ``held``
     - ``oneslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 74
     - 0
     - 0
     - 4.9977
     - 12 to 62
   * - ``held``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 72
     - 0
     - 0
     - 5.0000
     - 21 to 55

The first 24 frames hold only 0.7 cycles of drift at 20 ppm, so they do not test how a rule follows
the rate. Outside the report, the sweep was repeated over 600 frames (871,944 cycles), seeds 1 to
6, both rates and both calendars. ``held`` lost no block in its 24 runs, with leads of 9 to 63
cycles (one slot) and 8 to 59 cycles (two slots), and ``centred`` lost a block in one run of the
one-slot client. There the sawtooth had drifted to 30 to 64 cycles over about 140,000 cycles
without any frame gap finding the present lead above 60, and the next rise discarded a block. The
held greatest lead keeps that rise visible until the next frame gap. At a tenfold offset of +200
and -200 ppm over 100 frames and seeds 1 to 10, ``held`` lost blocks in 5 of 20 one-slot runs and 4
of 20 two-slot runs, all at -200 ppm, against 16 and 2 for ``centred`` and 18 and 15 for ``count``.
Those losses were not traced.

The chosen rule was also run on every calendar of the model with
``python3 model/cycle_model.py fill --seeds 30 --threads 3 --calendars all --rules count,held``, which
adds a random calendar drawn from each seed. The figures are listed below. On the calendars without
a client of one or two slots, ``held`` gives exactly the figures of ``count``. Both fail 48 of 60 runs
of ``blocks8x10`` with the same underflows and late blocks, which are losses of its 10-slot
clients that the fill rule leaves unchanged. Some calendars drawn from the seeds hold small clients, and there ``held``
fails 2 of 60 runs against 16 for ``count``. Both are seed 25 at the two rates, a calendar of six one-slot clients
and one two-slot client at light load, where one one-slot client inserted and deleted five times
each in alternation before it lost blocks. That points to a span above 36 cycles for that client,
and it was not traced further.

.. list-table::
   :header-rows: 1
   :widths: 12 11 8 8 7 6 8 8 8 9 8

   * - Rule
     - Calendar
     - Failed runs
     - Underflows
     - Overflows
     - Late
     - Inserts
     - Deletes
     - Small-client inserts and deletes
     - Least blocks per cycle
     - Lead (cycles)
   * - ``count``
     - ``single80``
     - 0 of 60
     - 0
     - 0
     - 0
     - 50
     - 0
     - 0
     - 5.0000
     - -
   * - ``count``
     - ``blocks8x10``
     - 48 of 60
     - 594
     - 0
     - 54
     - 510
     - 189
     - 0
     - 4.9990
     - -
   * - ``count``
     - ``interleave``
     - 0 of 60
     - 0
     - 0
     - 0
     - 94
     - 0
     - 0
     - 5.0000
     - -
   * - ``count``
     - ``oneslot``
     - 19 of 60
     - 48
     - 7
     - 24
     - 74
     - 79
     - 79
     - 4.9998
     - 8 to 64
   * - ``count``
     - ``firstpos``
     - 0 of 60
     - 0
     - 0
     - 0
     - 46
     - 0
     - 0
     - 5.0000
     - -
   * - ``count``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 78
     - 0
     - 2
     - 5.0000
     - 13 to 48
   * - ``count``
     - ``random1``
     - 0 of 60
     - 0
     - 0
     - 0
     - 52
     - 0
     - 0
     - 4.6875
     - -
   * - ``count``
     - ``random2``
     - 0 of 60
     - 0
     - 0
     - 0
     - 14
     - 0
     - 0
     - 0.7500
     - -
   * - ``count``
     - ``random3``
     - 0 of 60
     - 0
     - 0
     - 0
     - 78
     - 0
     - 0
     - 4.9375
     - -
   * - ``count``
     - ``random``
     - 16 of 60
     - 34
     - 15
     - 15
     - 37
     - 55
     - 55
     - 0.3124
     - 8 to 64
   * - ``held``
     - ``single80``
     - 0 of 60
     - 0
     - 0
     - 0
     - 50
     - 0
     - 0
     - 5.0000
     - -
   * - ``held``
     - ``blocks8x10``
     - 48 of 60
     - 594
     - 0
     - 54
     - 510
     - 189
     - 0
     - 4.9990
     - -
   * - ``held``
     - ``interleave``
     - 0 of 60
     - 0
     - 0
     - 0
     - 94
     - 0
     - 0
     - 5.0000
     - -
   * - ``held``
     - ``oneslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 74
     - 1
     - 1
     - 5.0000
     - 13 to 63
   * - ``held``
     - ``firstpos``
     - 0 of 60
     - 0
     - 0
     - 0
     - 46
     - 0
     - 0
     - 5.0000
     - -
   * - ``held``
     - ``twoslot``
     - 0 of 60
     - 0
     - 0
     - 0
     - 76
     - 0
     - 0
     - 5.0000
     - 21 to 54
   * - ``held``
     - ``random1``
     - 0 of 60
     - 0
     - 0
     - 0
     - 52
     - 0
     - 0
     - 4.6875
     - -
   * - ``held``
     - ``random2``
     - 0 of 60
     - 0
     - 0
     - 0
     - 14
     - 0
     - 0
     - 0.7500
     - -
   * - ``held``
     - ``random3``
     - 0 of 60
     - 0
     - 0
     - 0
     - 78
     - 0
     - 0
     - 4.9375
     - -
   * - ``held``
     - ``random``
     - 2 of 60
     - 4
     - 6
     - 2
     - 51
     - 14
     - 28
     - 0.3125
     - 9 to 64

The rule is in the RTL (section 4.4). The model measures the lead from the placement cycle and the
RTL from the lookup cycle before it, so the RTL's window of LEAD_MIN = 7 to 63 cycles is the model's
window of 8 to 64 cycles. The RTL's thresholds are therefore 9 and 61 cycles and its centre 35, one
cycle below the model's figures above, and software programs them in THRESH. The model keeps its
thresholds fixed (``range_margin``), which is the same as programming these values for every small
client.

The model's two-slot client has its slots eight groups apart, so both of its spacings are 8 cycles
and a move by one slot shifts its whole sawtooth. With unequal spacings (1 and 15 cycles for slots
in neighbouring groups) the two blocks of a pair of chunks take either a near or a far pair of
slots, and a move by one slot, or a chunk that completes no block, changes which. The lead pattern
then changes its shape by up to the difference of the spacings, and a held range recorded under one
pairing does not describe the other. The RTL bench meets this case (section 12.3). The model has not
been run with it.


12 Measured results
===================

The figures in this section are flow and testbench figures, read from the tools' own reports. They
are not sign-off figures. Timing and hold figures that include the deskew RAM or the banks rest on
the typical-only Liberty of the ``fakeregfile`` macros with a 10% derate, and are marked as
estimates.

12.1 Partition runs R1, R4 and R6
---------------------------------

Run R1 took the partition through placement and a stock clock tree. Run R4 took it to GDS with the
project's clock and repair settings, wrote its views from the routed database and ran the whole
sign-off on it. Run R6 rebuilt it with the scan fixes that R4 called for, a hold repair in shift and
the lane inputs padded inside the partition (section 6.10), and its sign-off passes. R1's figures are
read from flow reports, and the slack of R4 and R6 from sign-off with extracted parasitics. The
figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R1
     - R4
     - R6
     - Target
   * - Cells after synthesis
     - 9,094 (2,427 flops)
     - 9,093, 9,793 placed
     - 9,093, 9,945 placed
     - plan estimate 20,000
   * - Outline and utilization
     - 58.9 um square, 58% placed
     - 58.88 um square, 63.5% routed
     - 58.88 um square, 64.7% routed
     - 58% at the start
   * - Setup WNS at SS (estimate)
     - core_clk +50.8 ps after clock tree
     - +20.5 ps
     - +13.6 ps
     - 0 ps or more
   * - Hold WNS, func, at SS and FF (estimate)
     - +0.2 ps at SS
     - +24.4 ps, +3.5 ps
     - +25.4 ps, +3.7 ps
     - 0 ps or more
   * - Hold WNS, shift, at SS and FF
     - not run
     - +2.5 ps, -3.9 ps (4 output ports)
     - +25.4 ps, +3.7 ps
     - 0 ps or more
   * - Routing overflow, DRC markers
     - not routed
     - 0, 0
     - 0, 0
     - 0
   * - Static IR drop
     - not run
     - 0.42%
     - 0.42%
     - 1.0% in a partition
   * - SLVT share
     - 23.9%
     - 23.8%
     - 23.2%
     - 35% or less
   * - core_clk insertion and skew in the partition
     - 149 to 204 ps, 56 ps
     - 112 to 165 ps, 53 ps
     - 112 to 159 ps, 47 ps
     - 600 ps with the top, 100 ps over all core flops
   * - lane_rxclk insertion and skew
     - 219 to 292 ps, 72 ps
     - 211 to 277 ps, 65 ps
     - 211 to 277 ps, 66 ps
     - 350 ps, 80 ps
   * - Gray bus skew, launch to first synchronizer
     - not measured
     - 11.8 ps and 5.9 ps, 114.0 ps
     - 17.6 ps and 8.4 ps, 122.7 ps
     - 200 ps, 800 ps
   * - Elastic-buffer read path into core flops
     - not measured
     - 305.3 ps
     - 323.2 ps
     - 800 ps
   * - Sign-off verdict
     - not run
     - FAIL (slew, port buffers, shift hold)
     - PASS
     -

R4's sign-off failed on the slew of ``scan_en``, which the flow held constant and so never buffered,
on the missing ``scan_out`` port buffers, and on four shift-mode output holds at FF. R6 leaves
``scan_en`` free in the flow, keeps the port buffers and repairs shift hold after the clock tree in a
session of its own. Its 516 hold buffers are mostly delay cells on the lane inputs. The insertion,
Gray-bus and read-path figures come from the project's own scripts on the routed netlist and SPEF.

12.2 Top synthesis
------------------

The top's own logic was about ten times its plan in runs R2 (218,874 cells) and R3 (241,735 cells),
and it could not be placed in the L outline derived from the partitions. The RTL was then cut unit by
unit, each step with identical bench output traces except the write-side change of commit 23205bd,
which also fixed the 12-cycle bound, and the restart hold of commit 9585c4c. Generic gate counts
(Yosys ``synth -flatten`` with ABC, the banks as black boxes) of the units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Units
     - Commit b327c78
     - Commit 7c2ea43
     - Commit cae01b6
   * - Lane reorder, TS demux, GMP demapper, block extractor
     - 40,487
     - 29,840
     - 27,206
   * - Registers, configuration crossing, output calendar
     - 21,111
     - 11,556
     - 11,556
   * - Rate adapter with write pool, slot lists and windows
     - 136,884
     - 77,800 (estimate from the units)
     - 80,284
   * - Block buffer
     - 17,894
     - 17,184
     - 17,184
   * - Deskew control
     - 7,845
     - 8,285
     - 8,329

Run R5 synthesized the top of commit 23205bd, before the last two write-side steps, with ABC mapping
for area. It gave 209,905 cells (the eight partitions and five banks included), 19,791 flops and
39,382 um2, of which about 23,300 um2 is the top's own logic. Placed as a trial in an outline grown
to Q = 163.08 um, it missed core_clk by 2,658 ps with ideal clocks and its global route overflowed
on every layer (run R5). The write pool dominates: any of the five banks must be able to take any
pending block, because at full load each bank writes one block per cycle on average, and its
matching and payload paths alone are about 58,600 generic cells.

Run R7 placed the top of commit 011798a in an outline grown to Q = 210.60 um, with the placement
repair and legalization of the flow. With ideal clocks it missed core_clk by 2,266 ps, on the same
grant-to-bank paths, and hclk by 622 ps, on the combinational path from ``hresetn`` to
``ahb_hreadyout``, which the RTL no longer has (review row C8). Its global route overflowed on 2,601 tracks, nearly all along the pin edge of the
west bank.

Smaller write paths were judged in the cycle model's orders report and in the bench: candidate lists
per bank, columns of one or two blocks per arrival position, grants a cycle later, and offer and
proposal rounds. Each either broke the 12-cycle bound in the model or lost blocks in the bench, so
the pool and its order stay. A pool that does not store the inserted idle was 46,698 generic cells
against 58,648, with identical bench traces, but the flow's own synthesis mapped the whole top to
202,864 cells with it and 200,378 without it, so it was not kept. The flow's synthesis of the RTL
of commit cae01b6, which has the pool of commit 7c2ea43, gives 200,378 cells, 20,521 flops and 38,826 um2,
against 199,477 cells for commit 7c2ea43. The front units' generic savings are likewise lost in the
mapping. Commit 011798a keeps one 3-bit code per bank entry in the block buffer (the read position,
or empty) and reads the calendar in the slot lists by group and position, with identical bench
traces. The flow's synthesis of it, in run R7, gives 199,033 cells, 20,146 flops and 38,604 um2, and
sign-off's size check counts 178,720 of them, buffers and ties aside. The top is therefore about
five times its cell limit of 40,000 and three times the 60,000 allowed at synthesis, and does not
fit the derived outline.

Run R8 timed the flow's synthesis of commit 394b1bb without wires at the slow corner. core_clk
misses there by 804 ps on the same grant-to-bank path. A grant registered ahead of the bank write
closes the path to the banks but leaves the pool's own loop at -727 ps, and it needs a pool wait of
three cycles, which the pool does not hold in the bench.

Run R9 took the placement of R7 through the clock tree and a global route. In the grown outline
core_clk reaches the top's flops at 621 to 754 ps and the partition pins at 505 to 573 ps, to which
the partition adds 112 to 159 ps, so both the 600 ps insertion and the 100 ps skew are missed. The
trunk and branches span 421 um there, against 279 um in the derived outline, where a stub top gave
488 ps and 87 ps (run R5). After the global route core_clk missed by 2,430 ps and hold by 13.8 ps at
FF on 24 endpoints. Run R10 placed the RTL with the AHB reset fix and with the rows cut along the
banks' pin edges. Its global route overflowed on 1,947 tracks, still over the west bank, which
only M6 crosses east to west. After repair on the global-route wires core_clk missed by 2,975 ps,
hclk by 509 ps on the registers' map fetch, and hold was met at FF. The top was not detail-routed in either run, because it keeps
overflow and misses setup by far more than a repair can recover.

12.3 RTL testbench
------------------

The top-level testbench was run on the RTL and bench of commit cae01b6, in which a client restarted
by an apply waits for the new TS map and calendar (section 4.6). Every run
passes at its default seed, no run fires an RTL assertion, and the longest pool wait is four cycles,
so every block is written by E12. The ten runs take 25.3 s together. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Run
     - Result
     - Figures
   * - workload
     - pass
     - ``blocks_per_cycle`` 4.9996, no block lost.
   * - ppm_plus, ppm_minus
     - pass
     - No block lost at +20 ppm and at -20 ppm with 100 ns of lane skew.
   * - worst_calendar, cal_switch
     - pass
     - No block lost. The one-slot client and the clients whose TS sets change restart once.
   * - reset_core, reset_lane, reset_ahb, line_errors, registers
     - pass
     - Every lane locks on its third marker after its reset.

The runs were also repeated at other seeds outside the sign-off. On the RTL of commit 9585c4c,
whose pool differs only in how it stores the payload of an inserted idle, worst_calendar passed at
29 of 29 seeds. On the current RTL the ten runs pass at their default seed, workload gives
``blocks_per_cycle`` 4.9994 and no RTL assertion fires, and seeds 1 to 30 give the results below.
Before the pacing correction of section 4.5 (commit 287c861) cal_switch lost one block at seeds 6,
14, 17 and 25. The write pool filled there about 15 cycles after the apply. Rows issued before the
apply had counted blocks of the restarted clients, and those blocks were taken off the prediction
when the real pool had already run empty, which left the prediction 5 to 12 blocks under the real
content.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - Commit 287c861
     - Current RTL
     - Failures
   * - ppm_plus
     - 18 of 30
     - 17 of 30
     - The one-slot client placed beyond its four visits.
   * - ppm_minus
     - 12 of 30
     - 13 of 30
     - The one-slot or the two-slot client placed beyond its four visits or too late.
   * - cal_switch
     - 26 of 30
     - 30 of 30
     -

Every ppm failure is a loss of a one- or two-slot client. The lead of a one-slot client (from its
block's entry into the write pool to the read of its slot) must stay between LEAD_MIN and 63 cycles,
a range of 57 cycles. Taken from the arrival times alone, without its own inserts and deletes, its
lead wanders over 32 to 56 cycles in one run. The 64/66 packing, the Cm steps and the overhead rows
give a sawtooth of about 20 to 25 cycles, and the idles inserted and deleted by the other clients
add a drift, because at full load each of them moves the row stream by a fifth of a cycle. The
two-visit start places the first block at a lead of 33 to 49 cycles, above the middle of the range,
and an insert or delete moves a one-slot client by a whole visit, only between frames. With the
planned thresholds of 2 and 3 blocks a one-slot client deletes only at a fill of 4, when its four
entries are already in use. The fill rule therefore cannot serve a one-slot client at full load,
and that fault is open.

ppm_minus programs 5 and 7 blocks for its two-slot client, against the planned 4 and 6, so that
client deletes only when all eight entries are in use. Of its 17 failures on the current RTL, 11
are the two-slot client. A copy of the testbench with the planned 4 and 6, run outside the
project, passed ppm_minus at 18 of 30 seeds, with the two-slot client failing at 2 of them.

Three changes were tried on this RTL and not kept. The results at seeds 1 to 30 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Change
     - ppm_plus
     - ppm_minus
     - Other effect
   * - First block within half a visit of LEAD_START, and the insert and delete flags set only
       from a sample that counts the client's last insert or delete
     - 21 of 30
     - 18 of 30
     - Pool wait of 5 cycles at two seeds.
   * - The same, with blocks of one free bank served before blocks near the wait limit
     - 17 of 30
     - 17 of 30
     - Pool wait of 5 cycles at five seeds, line_errors fails at seed 1.
   * - Rows held while a client of one or two slots has no free entry for its blocks
     - 8 of 30
     - 4 of 30
     - Clients of every size lose blocks.

The pool waits of 5 cycles show a weakness of the pool order that the other runs do not reach. In
the two that were traced, three blocks whose read rows had only bank 0 free entered the pool in one
cycle, and a block near its wait limit with five free banks took bank 0 first, so the third of them
waited 5 cycles.

The pacing correction adds 399 generic cells to the deskew control (8,340 before and 8,739 after,
Yosys ``synth`` with ABC) and no flop. The whole top, flattened with its memories as flops, goes from
474,974 to 477,134 generic cells.

Sign-off's coverage check on the top gives 99.2% of lines and 98.3% of branches with the pacing
correction (99.2% and 98.6% on commit 011798a, before it), and both outcomes of the limited correction are
reached. Its mutant check catches 27 of 30 mutants (90%, against at least 85%) and 20 of 20
control mutants, with two more proved equivalent. Control mutant 94 takes the asynchronous clear
from the second flop of lane 7's core-side reset synchronizer, so that lane's core side enters
reset one edge late. reset_lane catches it, because the first error blocks then come from edge
LANE_RESET_LATENCY + 1. Of the three survivors, one is in the elastic buffer's conversion of the
read pointer seen in the lane clock, one needs a pacing sum of 112 or more (the runs reach 14),
and one only delays the assertion of a lane reset by one lane clock, which the runs of that
commit did not show at any port.

The clock_stop run was added after these results. With it the top's mutant check catches 28 of 30
mutants (93.3%) and 20 of 20 control mutants, with two more proved equivalent. The lane-reset
survivor (mutant 18) is caught. It leaves the second flop of lane 6's lane-reset synchronizer
uncleared, so the lane side runs one more edge before it takes the reset. With the clock stopped
over the whole reset that edge is the only one, and STATUS[6] still shows lock after it. The
elastic-buffer survivor (mutant 7) remains. It makes lane 0's write side see the read pointer ahead
of its place, so a full buffer is written past. That changes only the rows read between the
overflow and the next row 0, which carry wrong words in the design as well (178 unexpected blocks
in the clock_stop run, 179 with the mutant). The partition's buffer_overflow run checks the order of
those words at ``dsk_rdata`` and catches the partition's own elastic-buffer survivor, so the
partition's mutant check catches 30 of 30 mutants and 20 of 20 control mutants. Coverage of the top
is 99.3% of lines and 98.6% of branches. The eleven top runs took 23.1 s and 25.3 s together in
two sign-off runs, 2.1 s and 3.2 s of it in clock_stop.

The clock_stop run is also made by a second bench top, ``dmp_top_deskew_tb``, which sign-off takes
as an extra bench, because the main bench may not reach inside the design. A probe is bound into
every 128 x 64 RAM macro, since the flattened netlist of the mutant check keeps those instances, and
each word written is compared with the words that the line model sent on that lane. With it the
top's mutant check catches 29 of 30 mutants (96.7%) and 20 of 20 control mutants, with two more
proved equivalent, and coverage is 99.4% of lines and 98.6% of branches. Sign-off counts an extra
bench for mutants and coverage but not at a release, where the main bench alone gives 28 of 30
(93.3%). Mutant 7 is caught. Lane 0 writes a word that is not among the words following row 372
of frame 258, and 45 words are missing where a stop of 41 lane cycles allows 17 to 24. The only
survivor is the pacing-sum mutant (mutant 14). The main bench's eleven runs took 20.8 s and the
extra run 2.3 s in that sign-off run.

The monitor also shows that a stop can leave two gaps in one lane, where section 3.2 states one.
At the default seed lane 2 drops 22 words as a gap of 21 and a gap of 1, and outside the sign-off
seeds 2 to 4 each show one such lane. When ``core_clk`` returns, the read side still sees the write
pointer of two cycles before, so it pauses for a cycle after its first read. The write side has
just put one word into the freed entry, finds the buffer full once more and drops the next word.
The monitor therefore checks the total dropped within the 48 words written after each stop, with
every other word in order. The partition's buffer_overflow run checks only the first gap after
each stop, so it does not show a second one.

reset_lane resets every lane in turn, and the ten runs take 19.6 s together, 6.0 s of it in
reset_lane. Outside the sign-off, reset_lane passes at seeds 1 and 3 to 16. At seed 2 the write pool's
assertion fires in the restart after the fourth lane reset (bench cycle 32026), where a block for
read row 45 waits 5 cycles. The case was traced with an observer of the pool added to the bench
outside the repository. In each of the 105 cycles up to the assertion, bank 4 wrote a block whose
read row had no other free bank. At full load every read row takes one block in each bank, and
blocks with several free banks go to the lower banks first, so the last block of a row is often
left with bank 4 alone. In cycle 32020 the pool took in blocks for read rows 45, 53, 57 and 61 with
only bank 4 free, and one for read row 2 whose other banks were taken by its own row soon after.
With the block for read row 41 already waiting, six blocks needed bank 4 within five cycles, and
bank 4 served them oldest first. No block with another free bank took bank 4, so this is a
different mechanism from the order fault of the ppm runs. Waits of 4 cycles are about as frequent
after power-up (21 in 52,914 full-load cycles over seeds 1 to 16) as after the lane resets (52 in
109,947), so the failure does not depend on the lane reset. Both faults come from the fixed bank
order of the pool's matching, which the smaller write paths of section 12.2 were meant to replace.

The placement stage is about 62 generic gate levels deep, so it will not close at 0.8 ns as
written.

Every top bench run was run at seeds 1 to 30 with ``make bench-seeds-top`` (the sign-off bench's own
run commands with ``+seed=N``), on commit 1c36080 (the rebuilt pacing with the former placement and a
pool wait of four) and on commit 56cd7c6 (the placement a cycle earlier and a pool wait of five).
The passing seeds of each run are listed below. Every failure is a small client whose slot is read
empty ("error block while running", then blocks lost), except line_errors seed 17 on the first
commit, whose bench exited with an error. The runs not listed pass at every seed on both.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Run
     - Commit 1c36080
     - Commit 56cd7c6
   * - ppm_minus
     - 15 of 30
     - 8 of 30
   * - ppm_plus
     - 17 of 30
     - 14 of 30
   * - worst_calendar
     - 26 of 30 (14, 19, 21, 29 fail)
     - 26 of 30 (11, 14, 19, 21 fail)
   * - workload
     - 29 of 30 (29 fails)
     - 29 of 30 (11 fails, a three-slot client)
   * - line_errors
     - 29 of 30 (17 fails)
     - 30 of 30
   * - reset_lane
     - 29 of 30 (20 fails)
     - 30 of 30

The rebuilt core draws new mutants. In the CI rehearsal of commit 519a722 the top's own bench
catches 28 of 30 mutants (93.3%) and 18 of 20 control mutants (90%). The survivors are bit 1 of
the inserted idle's client (no run flushes a client while its inserted idle waits in the pool),
the deskew pacing's idle-room request stuck at 0, bit 3 of a client's lock age (no run catches a
client starting early after its lock) and the elastic-buffer read pointer mutant. The second top
bench's deskew write monitor caught that mutant on commit 7ef884d, before the placement change, but
in this check it passed the second bench as well, which has not been traced.

The idle_insert run was added for the first two. Each client in turn is the only one below its
insert threshold, which lies above its delete threshold, so it keeps inserting idles at a level
fill while 24 calendar switches flush every other client. At seed 1 every client gets 48 to 68
inserted idles in its turn and no other client gets one. The room-request mutant (mutant 96) stops
the requests of client 2 only, so no row is marked in client 2's turn and INSERT_COUNT does not
rise. The client-bit mutant (mutant 0) tags an inserted idle of client 0 as client 2 in the write
pool, so a switch that flushes client 2 discards it. Client 0 then reads an empty slot, which the
run reports as an error block while running at 6,703 ns. Outside the sign-off the mutant was
also run at seeds 2 to 8. Seed 6 shows it in the same way, and the others only in UNDERFLOW_COUNT
(1 to 3) at the end of the run. The run takes 7.6 s, and the twelve runs 31.4 s together. The
top's mutant check then catches 29 of 30 mutants (96.7%) and 19 of 20 control mutants (95%), with
two more proved equivalent. Coverage is 99.5% of lines and 99.2% of branches. The survivors are the
lock-age mutant (mutant 102) and the elastic-buffer mutant (mutant 8), which in this check also
passed the second top bench's clock_stop run.

The lock-age mutant was first read as letting client 3 start one cycle after its block lock, which
the bench could not see because it does not know the cycle in which a client's block lock is
reached. A version of cal_switch in which clients 2 and 3 also swap their TSs, so that both are held
until the switch and settle together, was run at seed 1 outside the repository. The two clients
carried their last error blocks in the same cycle (8,915) with and without the mutant, so that
version was not kept. That reading was wrong, as the trace below shows.

With the rate adapter's paths re-pipelined (run R24), the check catches 29 of 30 mutants and 18 of
20 control mutants, with two more proved equivalent, and coverage is 99.5% of lines and 99.2% of
branches. The survivors are the elastic-buffer mutant (mutant 7), the lock-age mutant (mutant 104)
and a new control mutant in the place window (mutant 96), traced at the end of this section.

On the unchanged RTL idle_insert also passes at seeds 2 to 5 and 7 to 9. At seed 6 the write pool's
assertion fires in client 5's turn, where a block for read row 48 waits 6 cycles.

The clients that fail have one to three slots, whose lead the count rule of section 4.4 does not
hold inside the window that four visits give (section 11.6). With LEAD_MIN raised to 7 by the
fifth cycle of pool wait, that window is one cycle shorter, and ppm_minus fails at seven more
seeds. The held-lead rule of section 11.6 was then built into the RTL, with the results at the end
of this section.

The two survivors were then traced, each with its mutation applied by hand to a copy of the RTL
outside the repository, and the clock_stop and cal_switch runs were extended. No run was added, so
the bench keeps its twelve runs.

Mutant 8 holds bit 0 of the decoded read pointer of lane 0's elastic buffer at 1, so the write side
sees an even read count as one more. This matters only while the buffer is full at an even read
count, and the write side then writes over the oldest unread entry. In clock_stop the buffer is full
only during the overflow stop, and at seed 1 lane 0's read count was 47 there, so the mutant changed
nothing. The count at the stop depends on how many words lane 0 has passed by then, which the run
does not set. The stop follows a wait for the clients to run, so a change in the core's timing, such
as the placement change, can move it between an even and an odd count. The commit before the
placement change was not run again to confirm this. With the same hand mutant, seeds 2, 4 and 6
stopped at counts 10, 8 and 4, and the deskew write monitor failed each of them.

clock_stop now gives four single ``core_clk`` edges after the 40-word stop, each followed by a hold
of 8 lane words. From the third edge on the read side sees the full write pointer, so each edge
reads one entry and every buffer is held full at two neighbouring read counts, one of them even.
The monitor takes the stop and its single edges as one stop of S lane cycles and allows one word
fewer to be dropped for each edge (section 3.2). At seed 1 every lane drops 49 or 50 words in 4 or
5 gaps, and lane 0 drops 50 in a stop of 73 lane cycles (45 to 56 allowed). With the mutant the
monitor fails the run, because the entry read at a single edge had been written over:

.. code-block:: text

   5274.8 ns check failed: lane 0: deskew RAM word e117d77d9a1742c3 written after row 247085
             (frame 258 row 437) is no later word of the lane

The hand mutant was caught in the same way at seeds 1 to 12, and the unchanged RTL passed the run at
all of them.

Mutant 102 inverts bit 3 of client 3's lock age in the value that is held once the client has
settled, so a settled count of 7 alternates with 15. The count is read only by the compare with
LOCK_SETTLE, which both values pass, so the mutant changes no output. This was proved with Yosys
0.69 by temporal induction (``sat -tempinduct``) on a miter of one client's counter as written in
the rate adapter and as mutated, with the block lock and the apply hold as free inputs and both
counters starting at zero (``make proof-lock-age``, which CI runs, with the miter in
``tests/proofs``). The induction closes at a length of 7. The same miter with bit 3
inverted in the incremented value instead fails after two cycles, and the target requires that
failure. The miter copies the counter, so a change to the counter in the RTL must be copied to it. In the flattened netlist of the
mutant check, client 3's count has no other reader. Sign-off's own proof does not decide the mutant
within its time on the flattened top, so it stays a survivor in the sign-off figures.

The bench still had no reference for the cycle at which a client starts, so cal_switch now ends with
an apply that gives every client another TS set of the same size. The line is told to change its map
just after it has made a row 0, and the apply is written once the slowest lane has sent 160 words
past that row 0, more than the deskew RAM, the elastic buffer and the write path can hold unread.
The design and the line therefore change the map at the same frame, and the run fails if the apply
ends after the slowest lane has begun the next one. The line records for each client the first block
that ends in each of rows 1 to 7 of that frame, and each client's first block after the restart must
be the first block of row 1, 2 or 3 (section 4.6). The unchanged RTL passes at seeds 1 to 12. At ten
of them every client starts on row 3, the start when the rows follow row 0 back to back, and at
seeds 4 and 8 every client starts on row 2. A hand mutant that inverts bit 3 of client 3's
incremented lock age settles the client one cycle after the end of its hold. At seed 1 client 3 then
starts on block 17606, three blocks before row 1, where blocks 17609 to 17621 are allowed, and the
run fails. It was caught at 11 of seeds 1 to 12. At seed 6 the blocks delivered early are idles,
which the checker does not order, and the first data block lies in row 1. The step's two guards, on
the timing of the apply and on a client that never meets the start check, were seen failing on
copies of the bench that write the apply 900 words after row 0 or arm the check 3,000 cycles late.

The sign-off run of commit dbfb81e (lock, design, bench, coverage and mutants) is compared below
with the run of commit 436d5d5, before the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Commit 436d5d5
     - Commit dbfb81e
   * - Mutants caught, both benches
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - Mutants caught, main bench alone
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Control mutants caught
     - 19 of 20 (95%)
     - 19 of 20 (95%), the survivor proved equivalent
   * - Lines and branches covered
     - 99.5% and 99.2%
     - 99.5% and 99.2%
   * - Twelve main bench runs
     - 27.3 s
     - 29.1 s
   * - cal_switch
     - 1.2 s
     - 1.7 s
   * - clock_stop, main and second bench
     - 2.0 s and 2.6 s
     - 2.0 s and 2.6 s

Mutant 8 is caught by the second bench alone, which sign-off does not count at a release. The other
runs did not change, and their times moved by up to 0.7 s between the two sign-off runs.

Mutant 96 was traced on the RTL of commit aee31a2, with its mutation applied by hand to client 7's
place window in a copy of the RTL outside the repository. It acts on the two-list room
(``room_wrapped``, the entries left to the list end plus one list length), not on the room of the
first list, and only on the table load without a wrap. For one cycle after such a load that room
reads 15 instead of the entries left plus the list size. It is read only by the far check, in which
a block ranked at or past it lies more than one wrap ahead and flushes its client.

The case is already run. An observer bound into the copy shows that at seed 1 client 7 runs on
across one table load in cal_switch and 174 in idle_insert. The mutant changes the room after one
and 108 of them, where the RTL gives 7 in cal_switch and 11 to 14 in idle_insert. Both runs pass
with the mutant, because no block of client 7 in the following cycle has a rank above 3.

No run can show the mutant. After a load without a wrap at least one entry is left, so the two-list
room is at least the list size plus one. A client has at most one block for each of its TSs in a
row and one inserted idle, and its TS count equals its slot count (interface specification, section
7.1), so no rank exceeds its list size. The room of the RTL therefore exceeds every rank, and so
does the mutant's 15, because ranks end at 8. The first part was proved with Yosys 0.69 by temporal
induction on the place window of the RTL under these limits (``make proof-place-window``, which CI
runs, with the wrapper in ``tests/proofs``). The induction closes at a length of 1. The same
wrapper with one block more than the list size fails after three cycles, and the target requires
that failure. With the hand mutant in place of the window, the agreement of its registers fails
in the cycle after the first load without a wrap, where the far check of the same trace holds. The wrapper reads the window's
registers by name, so a register renamed in the RTL must be renamed there.

The sign-off run of commit aee31a2 (lock, design, bench, coverage and mutants) gives the figures
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Commit aee31a2
   * - Mutants caught, both benches
     - 30 of 30 (100%), two more proved equivalent
   * - Mutants caught, main bench alone
     - 29 of 30 (96.7%)
   * - Control mutants caught
     - 18 of 20 (90%)
   * - Lines and branches covered
     - 99.5% and 99.2%
   * - Twelve main bench runs
     - 35.3 s (rtl_simulation)

The control survivors are the lock-age mutant (mutant 104), proved equivalent, and mutant 96, which
the proof above shows cannot change a far decision. Sign-off's own proof decides neither within its
time, so both stay survivors in its figures. The bench is the one of commit dbfb81e, whose twelve
runs took 29.1 s. The machine ran other jobs during this run, and idle_insert alone took 7.9 s.

The held-lead rule of section 4.4 was then built into the rate adapter (commit 059ab9f), and the
bench programs the planned lead thresholds of 9 and 61 cycles for its clients of one or two slots.
Every top bench run passes at its default seed, and ``make bench-seeds-top`` gives the passing seeds
below, against commit bc272d8, which still has the count rule for every client.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Run
     - Commit bc272d8
     - Commit 059ab9f
   * - ppm_minus
     - 8 of 30
     - 23 of 30 (9, 11, 12, 14, 15, 22, 26 fail)
   * - ppm_plus
     - 14 of 30
     - 29 of 30 (12 fails)
   * - worst_calendar
     - 26 of 30 (11, 14, 19, 21 fail)
     - 30 of 30
   * - workload
     - 29 of 30 (11 fails)
     - 29 of 30 (11 fails)
   * - idle_insert
     - 29 of 30 (6 fails)
     - 29 of 30 (6 fails)

The seven other runs pass at every seed on both. Each remaining failure of a small client was traced
with a monitor of the rate adapter bound into a copy of the bench outside the repository, and falls
in one of three cases.

- One-slot client, a drop of about 30 cycles (ppm_minus seeds 11, 15 and 22). Two chunks of its TS
  complete no block within a few chunks of each other (a GMP stuff chunk near the chunk that the
  64/66 packing leaves without a block), so the lead falls by 15 cycles twice in about 60 cycles, or
  by about 30 in one step. At seed 22 it fell from 36 cycles to below LEAD_MIN with a held range of
  16 to 39 cycles, and at seed 11 from 34 to 20 and then from 21 to 6 cycles with a held least lead
  of 13. The held least lead was 10 to 16 cycles in these runs, above the insert threshold, because
  no such drop had been seen since the start. At -20 ppm the larger clients of ppm_minus, which the
  bench programs with insert thresholds of 2.5n blocks, insert about 50 idles in a run (54 at seed
  11), and at full load each one delays the row stream by about a fifth of a cycle. The one-slot
  client's lows therefore drift down by about 10 cycles over 4,000 cycles, and its lead spans up to
  about 40 cycles, where the model's runs span at most 36.
- One-slot client, a rise inside a frame (ppm_minus seed 14). The held range was 28 to 58 cycles
  when the lead rose by about one cycle a block to 62, which set the delete flag, and then to 64
  before an idle arrived between frames, so the block was beyond the window.
- One-slot client, no idle inserted (ppm_minus seed 26). The held least lead was 8 cycles from bench
  cycle 12,432, so the client wanted an idle for 2,000 cycles, and none was inserted before a drop
  took its lead below LEAD_MIN. A row is marked for an idle at most once in 16 cycles (section 4.5),
  and in this run the marked rows went to the larger clients, which were below their insert
  thresholds as well. The model's fill runs mark every row.
- Two-slot client with unequal spacings (ppm_minus seeds 9 and 12, ppm_plus seed 12, slots one or
  four groups apart). The two blocks of a pair of chunks take either the near or the far pair of its
  slots, and the lead pattern changes shape by up to the difference of the spacings when a move by
  one slot or a chunk without a block changes which (section 11.6). At ppm_plus seed 12 (spacings
  1 and 15 cycles) the lower leads of the pairs fell from 18 to below LEAD_MIN within 30 cycles
  with a held least lead of 15. At ppm_minus seed 9 the centred start moved the client by one slot
  (-17 cycles), and its held range of 8 to 48 cycles was then wider than its leads (8 to 35). An
  insert raised the held greatest above 61, so an idle was deleted, and inserts and deletes
  alternated for 800 cycles until a block was late.

workload seed 11 is a three-slot client under the count rule, which starts at a lead of 48 cycles
and places a block beyond 63 cycles 464 cycles later, before a frame gap allows a delete.
idle_insert seed 6 is the write pool's wait of 6 cycles described above. Neither involves the
held-lead rule.

The coverage and mutant check of commit 059ab9f (``signoff run signoff/dmp_top.toml --only
lock,design,bench,coverage,mutants``, 21 minutes on three jobs) gives 99.6% of lines and 99.3% of
branches (2,639 of 2,650 and 803 of 809), against 99.5% and 99.2% before, 29 of 30 mutants (96.7%,
93.3% by the main bench alone) with two more proved equivalent, and 18 of 20 control mutants (90%)
with the two survivors of the proofs above (now mutants 96 and 105). The new survivor is mutant 28::

    survivor 28 (all): rtl/core/core_rate_adapter.sv:622: 'same[3*g+1] && less[3*g]' stuck at 1,
    in the logic of u_rate_adapter.held_least

It sits in client 3's compare of a row's least lead with the held least lead, in its top three-bit
group, so that the compare is true whenever the two signs agree and client 3's held least lead
follows the newest row instead of the least. No run gives client 3 one or two slots, so its held
values are never used. Two changes of the bench were tried against it, with the mutated netlist
of the check, and neither was kept:

- worst_calendar with clients 2 to 7 reduced to one or two slots (TS and slot c, and c + 40 for the
  even ones) instead of client 7 alone. It passes at seed 1 with and without the mutant, because
  the mutant only moves client 3's centred start, and here not far enough to lose a block.
- A new run of eight clients of one and two slots (12 slots in use, 0 ppm), whose calendar is
  turned by a random number of slots two to eight times, so that every client observes and starts
  again. The unchanged RTL fails it at seed 1 in five of the seven settings tried, which shows a
  weakness of the rule. After each apply the deskew backlog drains, rows arrive faster than their
  mean for about 1,500 cycles, and a one-slot client observed then sees its lead climb by about two
  cycles a block (46 to 77 cycles at the eighth turn). Its start is centred on that climb (a move of
  -32 cycles), and once the backlog has drained its lead falls back until a block is late
  (client 4, bench cycle 35,138). The same climb was seen in the observation of ppm_minus seed 9
  above.

cal_switch passes at seeds 1 to 30 on the present RTL. Before the insert stop of section 4.4 it
failed at seeds 2, 7, 13, 14, 16, 21, 27 and 28: when an apply removed one client at full load, the
rows that the deskew held for the idles inserted under the count rule drained into the unchanged
clients once the pacing stopped counting the removed client, and their leads passed 63 cycles
before an idle between frames could be deleted (run R34).

On the present RTL (commit bb4a9eb), which adds the spaced deletes, the size-aware insert stop and
the read-order start of section 4.4 and 4.6, with the fixed stages full_client1, full_client2,
threes_30_fixed and fives_fixed in the bench, every run passes at its default seed and seeds 1 to
30 give the results below (``make bench-seeds-top``, 360 runs). The runs not listed pass at every
seed.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Passing seeds
     - Failures
   * - ppm_plus
     - 22 of 30
     - The stage of three-slot clients and one of 59 at seed 18 (the 59-slot client), the small
       stage at seeds 4, 5 and 23, and full_client2 at seeds 2, 27 and 28 (a block of client 2 of
       59 slots, or of a three-slot client, read empty after about 20,000 cycles at full load). At
       seed 7 the bench's check of a restarted client in full_client2 reads 63 blocks after row 1
       where 64 are needed, which may be a miscount of the check when an idle straddles row 1.
   * - ppm_minus
     - 26 of 30
     - The small stage at seeds 3, 9 and 21, and the three-slot stage at seed 28, a client's slot
       read empty soon after its start.

12.4 Sign-off state
-------------------

The partition ``dmp_lane`` is signed off: the whole sign-off on the partition rebuilt at the frozen
RTL from an empty build folder passes with 28 checks passed and the rest not applicable (no antenna
rules in the kit, nothing frozen, no hardened block inside it), in run R17 and again beside run
R32, and again in run R42 from an empty build folder. The top is not signed off. Its present RTL
(commit bb4a9eb, run R41) has not been laid out to the end. Run R40 took the RTL of commit 4463695
through one detailed-route pass to a GDS, with less global-route capacity on M2 and M3 than the
platform gives, and sign-off ran on it in groups. The ECO stage was not run. The results are listed
below, with the bench checks on the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Checks
     - Result
     - Figures
   * - lock, design, bench, coverage, mutants
     - pass
     - Run on the present RTL. Every bench run passes at its default seed, 99.6% of lines and
       99.2% of branches are covered, and 30 of 30 mutants and 18 of 20 control mutants are caught
       (commit bb4a9eb before the fixed stages of the bench were added, section 12.3).
   * - size, structure, placement, macros, grid, crossings, equiv, rtl
     - pass
     - The cell count within its limit (200,820 as the check counts them, 240,938 placed), every
       crossing under a listed scheme, a legal placement, the partition's routed views, supply nets
       in one piece, the routed netlist equal to the synthesized one, and the netlist equal to the
       RTL behind the 20 registers that synthesis replaces (22,027 registers' next states).
   * - corners, parasitics, clocks, sdc, constrained, exceptions, gatesim, power, ir
     - pass
     - 90,642 timed endpoints and 14 exceptions, three corners with their extracted parasitics,
       every clock limit that sign-off judges, the twelve bench runs on the synthesized and the
       routed netlist, 310.8 mW on the workload at TT and a static drop of 1.97% at most (limit
       2%), both estimates, since the register files count only what their Liberty states.
   * - routing
     - fail
     - 74,584 rule violations, 13,194 of them shorts and cut shorts, and no open net.
   * - slack
     - fail
     - core_clk setup -2,753 ps at SS, -1,821 ps at TT and -1,308 ps at FF on the write pool's
       choices into the banks' write data; func hold -9.6 ps at SS, -22.1 ps at TT and -28.4 ps at
       FF on ``scan_in[8]``; shift hold -6.3 ps at SS and -6.0 ps at FF (2 and 7 endpoints), met at
       TT.
   * - electrical
     - fail
     - 141 slew violations at SS (14 at TT, 5 at FF), worst 385 ps against 320 ps, and no
       capacitance violation.
   * - lvs
     - fail
     - 4,845 shorts between nets, VDD to VSS among them, from the 96,564 markers that one router
       pass leaves. The other six items pass.
   * - antenna
     - not applicable
     - The kit has no antenna rules.
   * - drc
     - not run
     - The deck took over 100 minutes on R32's GDS and was stopped at 157 of the die's 337 windows.
   * - record
     - open
     - The top has no signed-off run to record.

Run R32 (the RTL of commit a3e004e, two router passes, 33,034 markers) failed setup by 2,487 ps at
SS, shift hold by 50.9 ps on 257 endpoints and slew on 3,652 pins, and LVS found 1,569 shorts.

The project's own checks on R40 give the same picture. Flat timing over both levels fails setup by
2,753 ps at SS and hold by 3.5 ps (func, FF), 47.7 ps (shift, SS) and 111.8 ps (shift, FF, 25 paths
between the partitions and the core). core_clk reaches the flops at 473 to 641 ps with 169 ps of
skew, and the lane clocks, measured from the ports, meet their limits on lanes 4 and 5 only (325 to
462 ps against 350 ps). The Gray pointers, the elastic-buffer read path and the SLVT share (13.8%
over both levels) pass. The earlier full sign-off of a routed top, run R20 in the grown outline, is
recorded in its run record.

12.5 RTL freeze
---------------

RTL freeze is declared at commit c7a9ad8. Every bench run of both levels passes there, and the
partition rebuilt at that RTL from an empty build folder (run R17) passes its whole sign-off and
every check of the project's own. The top's size and its core_clk setup miss on the write pool remain
open after three attempts each. A later RTL change needs a reason from a report, a review row or
a failing test.
