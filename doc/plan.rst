=========================
Shispare-LA specification
=========================

1. Design
=========

Shispare-LA is one slice of a link protocol analyzer. The analyzer taps four x4 links and places one slice on each
link. A slice watches both directions of its link, named up and down, and never drives the link or holds back the
PHY. In each direction it rebuilds the flit stream from four 32-bit lanes, checks the CRC of every flit, follows
sequence numbers, acks and replays, reassembles packets, checks credits on eight virtual channels (VCs) and writes
64-bit trace records for selected packets and for protocol errors.

Each direction has its own pipeline on core_clk and ends in a two-clock trace FIFO that is read on trace_clk at the
east edge. The two pipelines are identical. They exchange the ack fields of their flits and the credit returns of
their packets. APB registers and event counters run on apb_clk. The pipeline takes one beat per core cycle in each
direction, so one flit every 8 cycles, at 1.125 GHz in mode A (lanes at 36 Gb/s) and at 750 MHz in mode B (24 Gb/s).

The units of one direction are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - lane_destripe
     - Input registers, beat assembly, lane check, flit alignment (section 3)
   * - flit_crc
     - CRC-32 of every flit, verdict in the cycle after beat 7 (section 4)
   * - flit_hold_buffer
     - Holds each flit until its verdict and drains passing flits (section 4)
   * - replay_tracker
     - Sequence, window, acks and tap loss, shadow write and replay compare through its shadow channel and four
       shadow_bank macros (section 5)
   * - packet_extractor
     - Packet reassembly with a checkpoint per flit in checkpoint_ram (section 6)
   * - credit_checker
     - Credit counters of the eight VCs (section 7)
   * - trace_filter, trace_record_writer
     - Match and mask selection, record forming and the staging queue (section 8)
   * - trace_fifo
     - Two-clock FIFO in trace_fifo_ram and the east trace port (section 9)

The shared units are apb_slave, apb_core_bridge, core_registers, event_counters (sections 10 and 11), rate_clock_mux,
test_clock_mux and clock_gate (section 12), and nine reset_sync instances (section 13). Synchronizers are bit_sync
instances. The block is one flat level named shispare_la on ASAP7, signed off at SS (0.63 V, 100 C) and FF. It is
kept flat because the two directions exchange acks and credit returns every flit and share the APB bridge, so a
partition boundary would cut about 600 timed signals.

2. Flit and packet formats
==========================

2.1 Beats
---------

Lane j of a direction carries bits [32j+31:32j] of that direction's lane_data port. A beat is 128 bits. Byte i of the
beat (bits [8i+7:8i]) is byte i/4 of lane i mod 4, that is lane_data[32(i mod 4) + 8(i/4) + 7 : 32(i mod 4) + 8(i/4)]
with integer division. Byte 0 of lane 0 is beat byte 0 and byte 0 of lane 1 is beat byte 1.

2.2 Flits
---------

A flit is 8 beats (beat 0 first) and 128 bytes. Dword d holds bytes 4d to 4d+3 and lies in beat d/4 at bits
[32(d mod 4)+31 : 32(d mod 4)]. Bits are numbered little-endian inside a dword. Dword 0 is the flit header,
dwords 1 to 30 carry packets and dword 31 carries the CRC.

The flit header fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Values
   * - [1:0]
     - Flit type
     - 0 idle, 1 new, 2 replay, 3 reserved (handled as idle)
   * - [2]
     - Ack valid
     - 1 when the ack sequence is valid
   * - [7:3]
     - First-packet offset
     - Dword (1 to 30) of the first packet header that starts in this flit. 0 means none, and 31 is handled as 0.
   * - [15:8]
     - Sequence number
     -
   * - [23:16]
     - Ack sequence
     - Sequence number of a flit of the opposite direction
   * - [31:24]
     - Reserved
     - Ignored

2.3 CRC
-------

The CRC is the CRC-32 of IEEE 802.3 (reflected, polynomial 0x04C11DB7, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF) over bytes 0 to 123 in byte order. It is stored little-endian in bytes 124 to 127, so byte 124 holds
crc[7:0]. A flit passes when the stored value equals the computed one.

2.4 Packets
-----------

The packet header dword is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Values
   * - [3:0]
     - Type
     - 0 pad, 1 credit return, 2 to 15 data
   * - [6:4]
     - VC
     - 0 to 7
   * - [7]
     - Reserved
     - Ignored
   * - [13:8]
     - Length
     - Dwords including the header, 2 to 63
   * - [15:14]
     - Reserved
     - Ignored
   * - [23:16]
     - Credit count
     - Credit return only
   * - [31:24]
     - Free
     - Not interpreted

A length of 0 or 1 is malformed. The packet then raises a malformed event and is taken as length 2. A pad header is
not a packet. It ends the packets of its flit, and the rest of that flit's payload is padding.

Packets follow one another without gaps in the payload of the extracted flits (section 5.2 says which flits are
extracted). A packet may cross flit boundaries, and the CRC dword and the next extracted flit's header dword are then
skipped, so a packet of 63 dwords can span three flits. At a flit boundary where no packet is in progress, the next
header is at the new flit's first-packet offset, and an offset of 0 skips the whole flit. Inside a packet the offset
is ignored. A packet that ends at dword 30 leaves no packet in progress.

The first 64 bits of a packet are {first payload dword, header dword}, with the header in bits [31:0]. The first
payload dword can lie in the next beat or in the next extracted flit. A header at dword 30 has its first payload
dword at dword 1 of the next extracted flit.

3. Lane destripe and alignment
==============================

3.1 Beat acceptance
-------------------

The lane data and lane valids are registered at the west edge. A beat is taken in a cycle in which all four lane
valids are high. When some but not all are high, a lane error event is raised and that beat is dropped. A cycle with
no lane valid high is idle. Beats are counted 0 to 7 into flits, and after reset the first beat taken is beat 0.

3.2 Alignment
-------------

The lanes carry no start marker, so the flit boundary is found from the CRC verdicts. The aligner starts in the
searching state after reset and moves as listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - State
     - CRC failure
     - CRC pass
   * - Searching
     - Slip by one beat if no pass has been seen since reset or the last slip. After a pass, the first and second
       failures in a row keep the boundary and the third slips by one beat.
     - After the second pass in a row, locked. A pass that follows a failure counts as the first.
   * - Locked
     - After the third failure in a row, align_loss event, slip by one beat and go to searching
     - The failure count is cleared

A slip discards the next beat taken, the one that would have been beat 0 of the next flit, so every later boundary
falls one beat later. The verdict of a flit arrives in the same cycle as the first beat of the next flit or earlier,
so a slip always removes exactly one beat at a flit boundary. A pass shows that the boundary is right, because a
misaligned flit practically never passes its CRC. After a pass the searching aligner therefore rides through two
failures in a row as the locked one does, and a burst that corrupts two adjacent flits costs only those two flits,
whether the aligner is locked or searching after a pass. Lock still needs two passes in a row.

3.3 Relock bounds
-----------------

Flits are counted here in groups of 8 beats taken, with no link errors, and a misaligned flit is assumed to fail its
CRC. A pass is then seen only on the right boundary, so from reset no pass is seen while the boundary is wrong and
every failure slips one beat. The boundary can be off by 0 to 7 beats after reset, so at most 7 failures bring it into
place and two passes lock it, which bounds the search at 9 flits from the first beat taken.

A beat dropped while locked (for example by a lane error), or while searching after a pass, leaves the boundary one
beat late. Slips only move it later, so 7 slips are needed. In both states the first slip comes with the third failure
in a row. No pass is seen after it until the boundary is right, so each of six more failures slips, and two passes
lock. This gives at most 3 + 6 + 2 = 11 flits. An extra beat in either state needs one slip, so lock returns within
3 + 2 = 5 flits. The alignment and search_error testbench runs check the bounds of 9, 11 and 5 flits.

4. Flit CRC and hold buffer
===========================

flit_crc updates the CRC with one beat per cycle and gives a registered verdict in the cycle after beat 7. Every
passing verdict counts a good flit. Every failing verdict counts a CRC failure and drives the aligner. While the
tracker of the same direction is synced, it also sets that tracker's tap fail pending flag. A failure before sync
belongs to no flit that the tracker follows, so it is not a pending tap failure.

The hold buffer holds two flits (ping-pong) in 16 beat rows of 128 bits. Each row has its own clock gate, which is
enabled only in the cycle in which its beat is written. A passing flit drains beat 0 in the cycle after its verdict and
then one beat per cycle, so every passing flit leaves on 8 consecutive cycles. A failing flit is discarded. While one
buffer drains, the next flit fills the other, so a row is never written and drained in the same cycle.

5. Replay tracker
=================

5.1 State
---------

Each direction has one tracker. Its state is listed below with the values it takes at reset.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - State
     - Meaning
     - Reset
   * - synced
     - The tracker has adopted a sequence number
     - 0
   * - expected[7:0]
     - Next in-order sequence number
     - 0
   * - oldest[7:0], newest[7:0], window empty
     - Stored flits not yet acked
     - 0, 255, 1
   * - tap fail pending
     - A CRC failure has been seen while synced and not yet resolved
     - 0
   * - ack known
     - An ack has retired an entry or equalled oldest - 1 since the last adoption
     - 0
   * - slot valid, slot lap (128 each)
     - Per slot, a stored flit and bit 7 of its sequence number
     - 0, 0

Sequence number s uses slot s[6:0]. A flit s is stored when slot_valid[s[6:0]] is 1, slot_lap[s[6:0]] equals s[7] and
(expected - 1 - s) mod 256 < 128. Retiring a flit by ack leaves its slot unchanged, so a retired flit can still be
replayed, compared and rewound. A slot changes only when it is overwritten on a new lap or cleared. A reset clears
every slot valid bit, and so does a tap loss, one cycle after its event. A store in that cycle keeps its slot. After a
tap loss the flits that passed the tap while it was out of step are unknown, so a surviving slot could be compared
against a flit of a new lap with the same sequence number. With the window empty, oldest - 1 equals newest.

5.2 Flit decisions
------------------

Every good flit of any type passes its ack fields to the tracker of the other direction (section 5.4). The tracker
then decides at beat 0 of the drained flit from its type t and sequence number s, as listed below. Reserved types are
handled as idle.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Condition
     - Action
   * - Idle
     - None
   * - Not synced, new
     - Adopt, with expected = s + 1, synced = 1, tap fail pending = 0 and ack known = 0. Store, and extract from
       outside a packet.
   * - Not synced, replay
     - Ignored, with no store and no extraction
   * - Synced, new, s = expected
     - Store, expected = s + 1, tap fail pending = 0
   * - Synced, new, s /= expected
     - Dropped, expected unchanged. Sequence error unless tap fail pending is 1.
   * - Synced, replay, stored(s)
     - Compare
   * - Synced, replay, not stored, s = expected
     - First good copy. Store and expected = s + 1. Tap fail pending is kept.
   * - Synced, replay, not stored, s /= expected
     - Dropped, expected unchanged. Sequence error only if (s - expected) mod 256 is 1 to 127 and tap fail pending is
       0, otherwise no event.

Only a stored new flit clears tap fail pending. A first good copy leaves it set, because the new flits that were
dropped while the failure was pending may never be replayed, and only a new flit in order shows that the tap has
caught up with the link. A replay behind expected that is not stored is an old copy and is dropped without an event.

Every good replay flit raises a replay flit event, also while the tracker is not synced. Dropped flits are not
extracted.

A store writes all 8 beats to shadow bank s[1:0] at address {s[6:2], beat}, sets slot_valid[s[6:0]] and sets
slot_lap[s[6:0]] to s[7]. If the window is empty it becomes oldest = newest = s. Otherwise newest = s, and if
(s - oldest) mod 256 >= 128 the oldest entry is overwritten, so oldest = s - 127 and a window overrun event is
raised. The flit is extracted with the charge flag set (section 6.2).

A compare reads the stored beats and compares them with the replayed beats. Flit type [1:0], ack valid [2] and ack
sequence [23:16] of dword 0 and all of dword 31 are left out. Any difference raises exactly one replay mismatch event
for the flit, after its last beat. Its replayed beats are extracted again, from the checkpoint of its slot, with the
replay flag set and the charge flag clear (section 6.2). The shadow is not written.

Bank writes and compare reads take place at one fixed pipeline stage, so the write of one flit and the read of the
next never meet on a single-port bank. Every macro output is registered in the shadow channel before use.

5.3 Tap loss
------------

After a CRC failure at the tap while synced, flits out of order are dropped without a sequence error. The tracker
catches up through the first good copies of the replay, and the failure is resolved by the next new flit that is
stored in order. If an ack covering the expected flit arrives first, the receiver of the link accepted a flit that the
tap lost. One tap loss is then counted, the tracker drops its sync and every slot valid bit is cleared (section 5.1).
The next new flit is adopted, and extraction restarts at that flit's first-packet offset. The credit checkers of both
directions are suspended until they are reloaded (section 7).

5.4 Acks
--------

An ack is the ack sequence a of a good flit of the other direction whose ack valid bit is 1, and at most one arrives
per cycle. While the tracker is not synced, acks are ignored, with nothing retired and no event. While it is synced,
the rules below are checked in order and the first that holds applies.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Condition
     - Action
   * - 1
     - tap fail pending = 1 and (a - expected) mod 256 < 128
     - Tap loss event, tap fail pending = 0, synced = 0, window empty with oldest = a + 1 and newest = a. Every slot
       valid bit is cleared one cycle later.
   * - 2
     - Window not empty and (a - oldest) mod 256 <= (newest - oldest) mod 256
     - Retire, with oldest = a + 1 and ack known = 1. The window becomes empty if a = newest.
   * - 3
     - a = oldest - 1
     - Duplicate of the last retired ack, ack known = 1, nothing else
   * - 4
     - ack known = 0 and (oldest - 1 - a) mod 256 is 1 to 127
     - Ack behind the window after an adoption, ignored without an event
   * - 5
     - Otherwise
     - Ack out of window event, nothing retired

Rule 4 applies only until the first ack that retires an entry or equals oldest - 1 after an adoption (after reset or
after a tap loss). Until then an ack behind the window can be that of a flit which passed before the adopted one, and
from then on such an ack is flagged by rule 5.

Events are applied in the tracker in the order in which they passed the tap. The outcomes of a flit decision, an ack
and a CRC failure in one cycle are given in the interface specification, section 7.

5.5 Link limits
---------------

The tracker relies on two limits of the link, which the analyzer assumes and does not check. At most 127 flits of a
direction are unacknowledged at any time, and after a tap failure an ack arrives within 127 flits. Beyond either
limit a stale ack and an ack covering expected can have the same sequence number, and a false tap loss or a missed
one follows.

6. Packet extractor and checkpoints
===================================

6.1 Start state
---------------

The extractor state at a flit boundary fits a 64-bit checkpoint word. Each extracted flit starts from one of the
states listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Flit
     - Start state
   * - Adopted (section 5.2)
     - Not in a packet
   * - Compare (replay of a stored flit)
     - The checkpoint of slot s[6:0]
   * - Any other store
     - The resume register

At the end of every extracted flit that is not a compare, the resume register takes the end state. A compare never
changes it, so when the last replayed flit is lost at the tap the next new flit still resumes from the newest
in-order state. For every stored flit the start state is written to the checkpoint memory at slot s[6:0]. A first good
copy is a store, so its checkpoint is written and its packets are charged.

The checkpoint word is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [0]
     - In packet
   * - [6:1]
     - Remaining dwords of the current packet
   * - [7]
     - Pending, set when the header was the last payload dword of the flit, so that its first payload dword is
       dword 1 of the next extracted flit
   * - [39:8]
     - Pending header
   * - [47:40]
     - Pending sequence number (of the header's flit)
   * - [63:48]
     - Zero

A pending header always lies at dword 30, so its offset is not saved. A saved state never carries a replay flag,
because the flags of a pending packet come from the flit that holds its first payload dword (section 6.2).

6.2 Extraction
--------------

The packet boundary is updated once per beat in a one-cycle loop. A beat holds at most two packet starts, because a
packet is at least two dwords long. A packet is emitted when its header and its first payload dword are both known,
with the header, the first payload dword, and the sequence number and dword offset of the header's flit. Its replay
and charge flags are those of the flit that holds its first payload dword, because otherwise a packet completed across
a flit boundary would be charged again when the later flit is replayed. A compare sets the replay flag and a store
sets the charge flag. At most two
packets are emitted per cycle, in two slots, and slot 0 holds the earlier packet. A malformed length raises the
malformed event in the packet's own slot. Every emitted packet counts as a packet.

From the header beat of a replayed flit to extraction from its restored state takes at most 7 pipeline stages, and
the beats are delayed alongside the checkpoint read. The read for a restore is issued when beat 0 of a compared flit
enters the extractor, and the write of a stored flit's start state is issued later, from the packet boundary loop
stage. The two stages differ, but a read and a write never meet on the single-port macro in one cycle, because a flit
is either stored or compared and both act only at beat 0. The accesses of two flits are therefore at least five
cycles apart.

7. Credit checkers
==================

Each direction D has one checker with an 8-bit available count per VC and an 8-bit limit per VC from its registers.
After reset every available count is 0 and the checker is suspended. A reload (CREDIT_RELOAD) sets every available
count to its limit and clears the suspension.

A credit return is a credit-return packet (type 1) of the other direction with its charge flag set. It adds its count
c to available[v] of its VC v. When the sum exceeds limit[v], an over-return event is raised in that packet's slot
and available[v] is set to limit[v]. The sum is taken in 9 bits, so it never wraps.

A consume is a data packet (type 2 to 15) of direction D with its charge flag set. When available[v] is 0, an overrun
event is raised in that packet's slot and the count stays 0. Otherwise the count is decremented. Credit returns of D
consume nothing, and a packet whose first payload dword lies in a compared replay flit is never charged.

Overrun and over-return events are not raised while tap fail pending of either direction is 1 or while the checker is
suspended, but the counts are updated as usual. A tap loss of either direction suspends both checkers until they are
reloaded, and the suspension acts from the cycle in which the loss clears tap fail pending, so the events stay off
without a break from the tap failure to the reload. The order of returns, consumes and a reload in one cycle is given
in the interface specification, section 7.

8. Trace filters and records
============================

Each direction has FILTER_ENTRIES filter entries (a parameter of 4 to 12, set to 4). An entry holds a 64-bit match,
a 64-bit mask and an enable bit. A packet of any type, replayed or not, is selected when some enabled entry e gives
(first 64 bits & mask[e]) = (match[e] & mask[e]), and the lowest such e is recorded as its entry. Records of selected
packets are formed only while the direction's trace enable in CONTROL is 1.

Event records are formed while the direction's event-record enable in CONTROL is 1. At most one event record is formed
per cycle, for the lowest event code that fires in that cycle. An alignment loss fires with the CRC failure of its
verdict, and its record is formed one core cycle after that failure's record.

Records pass through a staging queue of 4 entries. The head of the queue is written to the trace FIFO in every cycle
in which the FIFO is not full, and each write counts a record written. A candidate enters the queue at the end of its
cycle, so it is written to the FIFO in a later cycle. A candidate that finds no free entry is dropped and counted. The
pipeline is never stalled. Record formats, the candidate order and the free-entry rule are given in the interface
specification, sections 4 and 7.

9. Trace FIFO and port
======================

Each direction has a 128 x 64 two-clock FIFO in a fakeregfile_128x64 macro behind trace_fifo_ram, with its write mask
tied high. It is written on core_clk and read on trace_clk. The Gray-coded pointers cross through 2-flop
synchronizers. On the read side the macro read is registered and then passes a prefetch register and the output
register at the east port. The ready input acts in the cycle in which it is sampled, because it drives the output
register load and the prefetch select directly. A record can therefore leave in every trace_clk cycle while ready is
high, and the macro read stays behind the prefetch register.

An entry is freed when its record is read from the macro. The read side holds up to four records outside the macro
(macro output, capture, prefetch and output registers) and issues a read only while one of them is free, judged from
registered state, so ready never reaches the macro read. With ready held low and at most one candidate per core
cycle, a direction therefore takes 4 + 128 + 4 = 136 records (staging queue, macro and read side) before its first
drop. The write side sees a freed entry once the read pointer has crossed the synchronizer. While the write side is
in reset the FIFO reports full. The port handshake is given in the interface
specification, section 4.

10. APB slave and bridge
========================

The APB-domain registers are held in apb_slave on apb_clk and answer with zero wait states. The core-domain registers
are held in core_registers on core_clk and are reached through apb_core_bridge, a four-phase crossing. The APB side
raises a request with the address, write flag and write data held stable. The core side synchronizes the request in 2
flops, performs exactly one access in a single cycle, holds the read data and error, and raises the acknowledge. The
APB side synchronizes the acknowledge in 2 flops, completes the APB access and drops the request, and the core side
then drops the acknowledge. A new core access starts only after the handshake has returned to idle.

A core-register access completes within 12 apb_clk cycles after its setup phase, including the wait for the previous
handshake to return to idle. Access rules and the register map are given in the interface specification, sections 5
and 6.

apb_slave is reset by the APB reset and also held in reset while the power-on term of section 13.2 is set, to avoid a
RATE write that completes while the term still holds RATE at 0. The core side of the bridge is reset by a core or APB
reset, and the APB side by an APB or core reset, each seen in its own clock.

11. Event counters
==================

Each direction has 16 event counters of 32 bits, listed in the interface specification, section 6.4. They are fed by
22 sources per direction, and source s of direction d is bit 22d + s of the counter input. The sources are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Source
     - Event
   * - 0
     - Good flit (CRC pass)
   * - 1
     - CRC failure
   * - 2
     - Lane error
   * - 3
     - Alignment loss
   * - 4
     - Sequence error
   * - 5
     - Replay flit
   * - 6
     - Replay mismatch
   * - 7
     - Ack out of window
   * - 8
     - Tap loss
   * - 9
     - Window overrun
   * - 10, 11
     - Packet, slots 0 and 1
   * - 12, 13
     - Malformed packet, slots 0 and 1
   * - 14, 15
     - Credit overrun, slots 0 and 1
   * - 16, 17
     - Credit over-return, slots 0 and 1
   * - 18
     - Record written
   * - 19, 20, 21
     - Record dropped, packet slot 0, packet slot 1 and event record

Each source keeps a 6-bit Gray counter on core_clk, which steps at most once per cycle. The APB side synchronizes every
Gray counter, takes its difference from a snapshot in every apb_clk cycle and adds the differences of a counter's
sources to its 32-bit count, which wraps. An apb_clk period holds at most 12 core cycles (10 ns / 0.8889 ns = 11.25),
so a source steps at most 12 times between two samples, well within the 64 steps of its counter.

The counts survive a core reset and are cleared by an APB reset or by COUNTER_CLEAR. The Gray counters reset with the
core, and the snapshots reset with the core reset as seen in apb_clk. An event raised less than 2 apb_clk cycles before
core_rst_n falls may or may not be counted. During an APB reset alone the snapshots keep following the Gray counters,
so events in that time are not counted.

12. Clocks and modes
====================

12.1 Clocks
-----------

The clocks are listed below. The SDC clock names equal these names, and each primary clock is created on the port of
the same name.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 20 26

   * - Clock
     - Port side
     - Period
     - Setup / hold uncertainty
     - Use
   * - clk_a
     - West
     - 0.8889 ns
     - 27 / 8 ps
     - Rate mux, branch A
   * - clk_b
     - West
     - 1.3333 ns
     - 40 / 8 ps
     - Rate mux, branch B
   * - core_clk
     - Rate mux output
     - 0.8889 ns (mode_a), 1.3333 ns (mode_b)
     - As its source
     - Both pipelines, FIFO write sides, core registers
   * - trace_clk
     - East
     - 1.0 ns
     - 30 / 8 ps
     - FIFO read sides, trace ports
   * - apb_clk
     - South
     - 10 ns
     - 100 / 8 ps
     - APB slave, event counters, RATE register
   * - scan_clk
     - South
     - 5 ns
     - 100 / 8 ps
     - Every scanned flop in scan_shift

clk_a and clk_b come from two PLLs and are asynchronous to each other. trace_clk and apb_clk are asynchronous to both
and to each other.

12.2 Modes
----------

The three modes share one layout and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - Mode
     - test_mode
     - scan_en
     - RATE
     - Clocks defined
   * - mode_a
     - 0
     - 0
     - 0
     - clk_a, clk_b, trace_clk, apb_clk, and core_clk generated from clk_a
   * - mode_b
     - 0
     - 0
     - 1
     - clk_a, clk_b, trace_clk, apb_clk, and core_clk generated from clk_b
   * - scan_shift
     - 1
     - 1
     - Any
     - scan_clk alone

In mode_a and mode_b, core_clk is a combinational generated clock of the selected source at the rate mux output. The
unselected source is stopped at its branch gate, so the gating checks of both branches are timed in both modes.

12.3 Rate mux
-------------

rate_clock_mux is a glitch-free mux of clk_a and clk_b, through which scan_clk also passes in test mode. Each PLL
branch synchronizes the rate select and the other branch's enable into its own clock with two rising-edge flops each,
and a falling-edge flop forms the branch enable from them. Each branch gate is a NAND3 with the clock on pin C and the
enable on pins A and B, and a NAND3 joins the branch gates of clk_a, clk_b and scan_clk. A branch enables only after
it has seen the other branch's enable low through its own synchronizer, so one branch is always off before the other
turns on.

Every core_clk edge from clk_a passes one rising and one falling transition, one in the branch gate and one in the
join. The duty cycle is kept when the two stages have the same rise-fall difference, so the branch gate of clk_a and
the join are the same cell (NAND3x2 in SLVT), each with the clock on pin C. Their loads differ (the join drives the
first trunk buffer), and the remaining difference is read on the final database at SS and FF. Branch B needs no such
matching, because a mode B phase is about 667 ps, but its gate is the same cell, so that core_clk passes the same
two stages in mode_b as in mode_a. The flow puts a BUFx4f in SLVT on each PLL branch's enable beside its gate,
because the timer gives a gate's output the worst slew over all its input arcs, and the slow edge of the enable
logic (103 to 125 ps at SS) would otherwise reach the clock edge out of the gate.

test_mode is static. It holds the gates of both PLL branches off and opens the scan_clk gate, without passing the
branch synchronizers, so no test clock mux lies on either PLL path. The mux cells are instantiated by name and kept
from optimization. The flops of the mux are clocked by the PLL clocks and are not scanned, and no reset but the
power-on term acts on them (section 13).

The enables change only while their clock is low, so the branch NAND3 gates of clk_a and clk_b get clock-gating
setup and hold checks of the AND type, as described in Clock gating check on AND, OR and mux cells (the section on the AND gate). These checks
are the timing of the rate select, and they must be met in mode_a and mode_b at both corners.

The rate is changed with the link idle, by a write to RATE. Software then waits until RATE_STATUS shows only the new
branch enabled before traffic restarts. During the change core_clk stays low for a few cycles of each PLL clock, and
no core_clk high or low phase is shorter than half a clk_a period (444.4 ps).

12.4 Clock gates and test clock muxes
-------------------------------------

Clock gates are ICGx*_ASAP7_75t_R cells behind the clock_gate wrapper, with the SE pin on scan_en. The RTL
instantiates ICGx1; the flow gives each gate ICGx3 before the clock trees are built, for the edge into the gated tree. Their enables are
timed by the latch-based gating check of the cell itself, the structure described in Gated clock, theoretical analysis
(the latch and AND gate structure for rising-edge flops). trace_clk and apb_clk each pass a test_clock_mux, a kit cell
instantiated by name, which selects scan_clk while test_mode is 1.

13. Resets
==========

13.1 Reset synchronizers
------------------------

Each domain has an active-low reset pin that is asynchronous at the pin: core_rst_n (west), trace_rst_n (east) and
apb_rst_n (south). No ASAP7 scan flop has an asynchronous reset, so every reset is synchronized into each domain that
uses it and drives synchronous resets there. The nine reset_sync instances (two flops each) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Reset
     - Synchronized into
   * - core_rst_n
     - core_clk, trace_clk, apb_clk
   * - trace_rst_n
     - trace_clk, core_clk
   * - apb_rst_n
     - apb_clk, core_clk
   * - Power-on term (an apb_clk register, section 13.2)
     - clk_a, clk_b

13.2 Power-on
-------------

The power-on term is one register on apb_clk, set while the APB reset and the core reset, both as seen in apb_clk,
are asserted, and it ends one apb_clk cycle after the first of the two resets ends. It resets RATE to 0 (mode A),
and the rate mux synchronizes it into clk_a and clk_b, where it selects clk_a in both branches. The clk_b branch turns
off, and the clk_a branch turns on once it has seen the clk_b enable low through its synchronizer. core_clk therefore
runs from clk_a during power-on, and the core logic is reset synchronously. Because RATE and both branches take the
same register, two reset pulses that overlap by any amount either both take the power-on or neither does.

Each branch holds its clk_a select for 63 of its own cycles after its synchronizer releases (56 ns on clk_a, 84 ns on
clk_b). This outlasts the cycles that RATE, already 0, takes to reach the branch through its synchronizer, so neither
branch acts on a rate that RATE held before the power-on.

At power-on both pins are held low together for at least 100 ns with clk_a, clk_b and apb_clk running, and at any
other time every reset pin is held low for at least 100 ns. In the worst case core_clk starts only when the power-on
term reaches the rate mux, 3 or 4 apb_clk edges after both pins fall, and it runs from clk_a at most 50 ns after the
fall. The minimum of 100 ns therefore leaves the core reset at least 50 core_clk cycles.

13.3 Reset of one domain alone
------------------------------

A reset of one domain alone never stops or switches core_clk, and the rate survives it. While the logic behind a port
is in reset the port accepts no transfer. The effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Port or crossing
     - core_rst_n alone
     - trace_rst_n alone
     - apb_rst_n alone
   * - core_clk, RATE
     - Unchanged
     - Unchanged
     - Unchanged
   * - Lane inputs
     - Ignored. Beats are taken again within 4 core_clk cycles after the pin rises.
     - Taken as usual
     - Taken as usual
   * - Pipelines
     - Reset. Aligner searching, trackers not synced, extractors outside a packet, credit checkers suspended.
     - Run on. Records formed meanwhile wait in the staging queue or are dropped and counted, because the FIFO
       reports full.
     - Run on
   * - Core registers
     - Reset to their reset values
     - Unchanged
     - Unchanged
   * - Trace ports
     - FIFO emptied, valid low until both sides are out of reset, ready ignored
     - FIFO emptied, valid low until both sides are out of reset, ready ignored
     - Unchanged
   * - APB port, APB-domain registers
     - Served as usual
     - Served as usual
     - In reset. apb_ready, apb_slverr and apb_rdata low. Counts cleared.
   * - APB port, core-domain registers
     - PSLVERR without waiting, and an access in progress ends with PSLVERR
     - Served as usual
     - In reset
   * - Trace FIFO crossing
     - Both ends idle
     - Both ends idle
     - Not involved
   * - Bridge crossing
     - Both ends idle
     - Not involved
     - Both ends idle. A write in flight is performed whole or not at all.
   * - Counter crossing
     - Gray counters and snapshots reset, counts kept
     - Not involved
     - Counts cleared, snapshots follow the Gray counters

The first access after a reset is handled as follows. An APB access that begins while apb_slave is in reset
(section 10) waits with apb_ready low and is completed once the reset has ended. This includes an access whose setup
phase falls in the last cycle of a power-on term that outlasts the APB reset. An access that the master holds across
an APB reset is performed after the reset, and a write of it that reached the core before the reset takes effect
again. A core-register access whose setup phase falls within 3 apb_clk cycles after core_rst_n rises may end with
PSLVERR, and later ones complete normally. After trace_rst_n rises, valid stays low until the FIFO holds a record
written after both sides left reset.

14. Crossings and exceptions
============================

14.1 Crossings
--------------

Every clock-domain crossing is listed below with its scheme. Each data crossing is bounded by set_max_delay
-ignore_clock_latency of at most 0.8889 ns, with its hold path declared false, and each constraint carries a written
reason. test_mode and scan_en are static in every mode.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - From
     - To
     - Signals
     - Scheme
   * - core_clk
     - trace_clk
     - FIFO write pointer (Gray)
     - 2-flop synchronizer
   * - trace_clk
     - core_clk
     - FIFO read pointer (Gray)
     - 2-flop synchronizer
   * - core_clk
     - trace_clk
     - FIFO read data
     - Held in the macro, qualified by the pointers
   * - apb_clk
     - core_clk
     - Bridge request
     - 2-flop synchronizer, four-phase
   * - apb_clk
     - core_clk
     - Bridge address, write flag, write data
     - Held stable, qualified by the request
   * - core_clk
     - apb_clk
     - Bridge acknowledge
     - 2-flop synchronizer, four-phase
   * - core_clk
     - apb_clk
     - Bridge read data and error
     - Held stable, qualified by the acknowledge
   * - core_clk
     - apb_clk
     - Event Gray counters (44 x 6 bits)
     - 2-flop synchronizer per bit
   * - apb_clk
     - clk_a, clk_b
     - Rate select
     - 2-flop synchronizer in each branch
   * - apb_clk
     - clk_a, clk_b
     - Power-on term
     - reset_sync in each branch (section 13.1)
   * - clk_a, clk_b
     - clk_b, clk_a
     - Branch enables
     - 2-flop synchronizer in the other branch
   * - clk_a, clk_b
     - apb_clk
     - Branch enables (RATE_STATUS)
     - 2-flop synchronizer
   * - Pins
     - Each domain
     - core_rst_n, trace_rst_n, apb_rst_n
     - reset_sync (section 13.1)

A reset of either end of a crossing returns both ends to idle.

14.2 Exceptions
---------------

The SDC holds no clock groups and no multicycle paths. Every crossing bound is one clk_a period (888.9 ps) without
clock latency, which keeps the bits of a Gray pointer or a held bus within one cycle of the receiving clock. No
crossing has a hold check, because the receiving flop samples it at any phase. The FIFO read data crosses inside the
two-clock macro, whose write port is timed on core_clk and read port on trace_clk, so no timed path joins the two
clocks there.

Scan chains pass from one domain to another through lockup latches. Each chain ends on a fixed core_clk register named
in the flow settings (SCAN_CHAIN_ENDS), never on a synchronizer stage, so scan_out is driven from core_clk whatever the
placement and no crossing into scan_out exists. In mode_a
and mode_b these links are idle because scan_en is 0. A link is covered by the crossing bound of its clock pair where
the SDC has one, and a link between two clocks without a bound (trace_clk into apb_clk) is timed as an ordinary path.

Every exception of the three modes is listed below with the paths it covers, its reason, and what justifies it where
its paths start and end on the same clock.

.. list-table::
   :header-rows: 1
   :widths: 20 11 25 26 18

   * - Exception
     - Modes
     - Paths
     - Reason
     - Within one clock
   * - set_case_analysis 0 on test_mode
     - mode_a, mode_b
     - Scan branch of the rate mux and scan_clk inputs of the two test clock muxes
     - test_mode is static and low in functional operation.
     - No path
   * - set_case_analysis 0 on scan_en
     - mode_a, mode_b
     - SE pins of every scan flop and clock gate
     - scan_en is static and low in functional operation.
     - No path
   * - set_case_analysis 0 on scan_clk and scan_in
     - mode_a, mode_b
     - scan_clk branches of the three clock muxes, scan_in to the chain heads
     - The tester leaves both idle outside shift.
     - No path
   * - set_sense -stop_propagation
     - mode_a (clk_b), mode_b (clk_a)
     - The unselected PLL clock beyond its branch gate (u_rate_mux.u_gate_b/Y or u_rate_mux.u_gate_a/Y)
     - Only the selected branch drives core_clk. The stopped clock still sets the gating check of its own gate.
     - No path
   * - set_max_delay 888.9 and set_false_path -hold, core_clk to trace_clk
     - mode_a, mode_b
     - Gray write pointers of both FIFOs into their trace_clk synchronizers, scan chain links into trace_clk
     - Asynchronous clocks. A pointer step lands within one trace_clk cycle.
     - No
   * - set_max_delay 888.9 and set_false_path -hold, trace_clk to core_clk
     - mode_a, mode_b
     - Gray read pointers of both FIFOs into their core_clk synchronizers
     - Asynchronous clocks. A pointer step lands within one core_clk cycle.
     - No
   * - set_max_delay 888.9 and set_false_path -hold, apb_clk to core_clk
     - mode_a, mode_b
     - Bridge request into u_bridge.u_request_sync, and address, write flag and write data into the core side
     - Asynchronous clocks. The operands settle before the synchronized request is seen.
     - No
   * - set_max_delay 888.9 and set_false_path -hold, core_clk to apb_clk
     - mode_a, mode_b
     - Bridge acknowledge into u_bridge.u_acknowledge_sync, read data and error into apb_rdata and apb_slverr, event
       Gray counters into u_counters.u_gray_sync, scan chain links into apb_clk
     - Asynchronous clocks. The read data settles before the synchronized acknowledge is seen, and a Gray counter
       step lands within one apb_clk cycle.
     - No
   * - set_max_delay 888.9 and set_false_path -hold, apb_clk to clk_a and clk_b
     - mode_a, mode_b
     - RATE select into u_rate_mux.u_select_sync_a and u_rate_mux.u_select_sync_b, and the power-on term into
       u_rate_mux.u_power_on_sync_a and u_rate_mux.u_power_on_sync_b
     - Asynchronous clocks, each one bit into a 2-flop synchronizer.
     - No
   * - set_max_delay 888.9 and set_false_path -hold, clk_a to clk_b
     - mode_a, mode_b
     - Branch A enable into u_rate_mux.u_enable_a_sync_b
     - Asynchronous PLL clocks, one bit into a 2-flop synchronizer.
     - No
   * - set_max_delay 888.9 and set_false_path -hold, clk_b to clk_a
     - mode_a, mode_b
     - Branch B enable into u_rate_mux.u_enable_b_sync_a
     - Asynchronous PLL clocks, one bit into a 2-flop synchronizer.
     - No
   * - set_max_delay 888.9 and set_false_path -hold, clk_a and clk_b to apb_clk
     - mode_a, mode_b
     - Both branch enables into u_apb.u_enabled_sync (RATE_STATUS)
     - Asynchronous clocks, one 2-flop synchronizer per bit.
     - No
   * - set_input_delay 0 (core_clk) on the reset pins
     - mode_a, mode_b
     - core_rst_n, trace_rst_n and apb_rst_n to the first flop of the seven reset synchronizers that they feed
     - The pins are asynchronous. The zero delay only gives the bound below a start point.
     - Not a relaxation
   * - set_max_delay 888.9 -from and set_false_path -hold -from the reset pins
     - mode_a, mode_b
     - The same paths, into core_clk, trace_clk and apb_clk
     - Asynchronous pins. A late pin only moves the synchronized reset by one cycle of its domain.
     - Yes, into u_core_reset_core, u_trace_reset_core and u_apb_reset_core. The reset release testbench covers
       it (make reset-release).
   * - set_output_delay 0 (core_clk) on scan_out
     - mode_a, mode_b
     - Last flop of each chain to scan_out
     - The zero delay only gives the false path below an end point.
     - Not a relaxation
   * - set_false_path -to scan_out
     - mode_a, mode_b
     - Last flop of each chain to scan_out
     - Nothing samples scan_out outside shift (interface specification, section 2).
     - Yes, from the fixed chain ends. Proof: scan_out has no load inside the block, so the false path removes
       only the port's own check against its 0 ps output delay, which carries no requirement of the block
   * - set_case_analysis 1 on test_mode
     - scan_shift
     - Rate mux and both test clock muxes, which pass scan_clk
     - test_mode is static and high in shift.
     - No path
   * - set_case_analysis 1 on scan_en
     - scan_shift
     - SE pins of every scan flop, which takes SI, and of every clock gate, which is open
     - scan_en is static and high in shift.
     - No path
   * - set_disable_timing from CLK to D on every SDFH scan flop
     - scan_shift
     - The unconditioned hold and setup checks of each scan flop's D pin, whose paths start at the functional inputs
       (trace_up_ready, trace_down_ready) and the functional logic
     - With SE at 1 a scan flop loads SI, so shift hold repair must not pad paths that end only at D pins. Without it
       run 13's shift repair put two delay cells on the trace_down_ready path, 133 ps of mode_a setup.
     - Proof: the flop's next state, (!D & !SE) | (!D & !SI) | (SE & !SI), reduces to !SI with SE at 1, and every SE
       pin carries the constant 1 of scan_en through buffers only in the shift SDC (15,707 scan flop pins, run 13)
   * - set_case_analysis 0 on clk_a, clk_b, trace_clk and apb_clk
     - scan_shift
     - The functional clock pins
     - The tester stops them low while it shifts.
     - No path
   * - set_input_delay -max 2.0 ns and -min 0 (scan_clk) on scan_in and the reset pins
     - scan_shift
     - scan_in to the chain heads, reset pins to the D pins of the first reset synchronizer flops
     - The tester drives every input from scan_clk with 2.0 ns outside the block (section 18.5).
     - Timed in full on scan_clk
   * - set_output_delay -max 2.0 ns and -min 0 (scan_clk) on scan_out
     - scan_shift
     - Last flop of each chain to scan_out
     - The tester samples every output 2.0 ns before the next scan_clk edge (section 18.5).
     - Timed in full on scan_clk

The disabled D checks of scan_shift lie inside scan_clk and rest on the proof in their row. Apart from them only the
reset bound has paths that start and end on one clock, from the reset pins to the three core_clk synchronizers. The reset release testbench (make reset-release) asserts and releases each reset pin in mode A at 32 phases across
one period of each synchronizer clock and at 16 random offsets. The two power-on synchronizers take the power-on
register, so for them the phase swept is that of the register's change against clk_a and clk_b. It checks that every
one of the nine synchronized resets is released after two or three rising edges of its clock, asserted after at most three, and never glitches or
goes unknown, and that the outputs of section 13.3 behave as stated after each release. The arrival time of a pin
within the cycle therefore changes only the latency, by at most one cycle. The relaxation rests on the structure of section 13.1, in which a reset pin reaches nothing but the first
flop of a reset synchronizer.

15. Memories
============

The 12 macros are listed below. The pins of all three types lie on the left edge on M4, so a macro is placed R0 (pins
west) or MY (pins east) only. Every macro output is registered before use.

.. list-table::
   :header-rows: 1
   :widths: 17 20 16 8 15 24

   * - Use
     - Macro
     - Wrapper
     - Count
     - Size (um)
     - Clocks
   * - Replay shadow
     - fakeram_256x128
     - shadow_bank
     - 8
     - 16.72 x 84.0
     - core_clk
   * - Checkpoints
     - fakeram7_128x64
     - checkpoint_ram
     - 2
     - 16.72 x 21.6
     - core_clk
   * - Trace FIFO
     - fakeregfile_128x64
     - trace_fifo_ram
     - 2
     - 8.36 x 33.6
     - Write core_clk, read trace_clk

Each direction has four shadow banks (128 flits of 8 beats), one checkpoint memory and one trace FIFO. The macros have
typical-only timing views, so a 10% derate applies to their paths, and figures that rest on them are estimates. The
kit ships no behavioural model of fakeram7_128x64, and its model of fakeregfile_128x64 has other ports than the LEF, so
the project writes a model of each from the LEF pin list.

16. Size
========

The estimate of one direction is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Flops
   * - lane_destripe
     - 700
     - 270
   * - flit_crc
     - 2,500
     - 40
   * - flit_hold_buffer
     - 4,500
     - 2,050
   * - replay_tracker
     - 2,500
     - 500
   * - Shadow channel registers
     - 1,000
     - 790
   * - packet_extractor
     - 3,500
     - 700
   * - credit_checker
     - 1,200
     - 130
   * - trace_filter (8 entries)
     - 4,000
     - 1,030
   * - trace_record_writer
     - 800
     - 400
   * - Total per direction
     - 20,700
     - 5,910

The shared units add 6,560 cells and 2,030 flops (trace FIFOs 1,000 and 400, APB slave and bridge 1,500 and 300, event
counters 4,000 and 1,300, rate mux and reset synchronizers 60 and 26). The total is about 48,000 cells and 14,000 flops
at synthesis. Hold buffers (about 0.28 per flop, 3,900) and about 2,000 clock-tree and repair buffers bring it to
about 54,000 cells as placed.

The placed standard-cell area is about 7,300 um2. The 14,000 scan flops take 5,100 um2 at 0.3645 um2 each, and the
40,000 other cells take 2,200 um2 at a mean of 0.055 um2. Each filter entry costs about 500 cells per direction, so 4
to 12 entries move the total by about 4,000 cells either way. The requirements estimate about 48,000 cells as placed,
and FILTER_ENTRIES is set after the first synthesis to the value that brings the placed count nearest that figure.
The first synthesis gave 55,484 cells and 16,745 flops with 8 entries (run 01 of the run records), so the count is
set to 4, the lowest accepted value. With 4 entries synthesis gives 50,497 cells and placement 54,358 cells
(run 02). The planned size is corrected to these figures, and no function is removed.

The corrected size at 4 filter entries is listed below against the first estimate. The final database holds more
cells than planned because hold repair in three modes took about 0.6 buffers per flop (9,961 in run 13 and 9,104 in
run 15 for 15,707 flops), not 0.28.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - First estimate
     - Corrected plan
     - Run 13, final database
     - Run 15, final database
   * - Cells at synthesis
     - 48,000
     - 50,000
     - 50,020
     - 50,023
   * - Standard cells as placed, without fill and taps
     - 54,000
     - 66,000
     - 66,082
     - 66,244
   * - Standard-cell area
     - 7,300 um2
     - 11,500 um2
     - 11,472 um2
     - 11,565 um2
   * - Utilization of the core less the keep-out
     - 54% at the floorplan
     - 54% at the floorplan
     - 53.9% at the floorplan, 58.7% final
     - 53.9% at the floorplan, 59.0% final

17. Floorplan
=============

17.1 Core size
--------------

The core is sized from the netlist after scan replacement, so that standard cells and macros fill 54% of the core area
outside the keep-out. The macros take 12,520 um2 (8 x 1,404.5 + 2 x 361.2 + 2 x 280.9) and the cells about 7,300 um2,
19,820 um2 in all. The keep-out takes a quarter of the width by a third of the height, 1/12 of the core, so the core
area A follows from 0.54 x (11/12) x A = 19,820 um2, which gives A = 40,040 um2. The outline is 1.6:1, wide east-west,
so the height is sqrt(A / 1.6) = 158.2 um and the width 253.1 um.

On the kit's 0.27 um rows and 0.054 um sites the core is 253.0 x 157.95 um (4,685 sites by 585 rows). The keep-out is
63.25 x 52.65 um at the north-east corner (x 189.7 to 253.0, y 105.3 to 157.95) and blocks placement and every
routing layer, to leave room for the trace-clock PLL. The flow repeats this calculation with the measured cell area,
and the outline is fixed at RTL freeze.

17.1.1 RTL freeze and the fixed outline
.......................................

The RTL is frozen at commit b9c5c8f. The netlist of that RTL after scan replacement holds 9,543.9 um2 of standard
cells, which with the 12,519.9 um2 of macros gives 22,063.8 um2. At 54% of the core less the keep-out and 1.6:1 the
outline is fixed as listed below. Later RTL changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 266.98
     - 166.86
     - 44,548
   * - Die
     - 271.30
     - 171.18
     - 46,441
   * - Keep-out (die coordinates x 202.39 to 271.30, y 113.54 to 171.18)
     - 68.91
     - 57.64
     - 3,972

The flow holds the core at this size (CORE_SIZE_UM) and only reports the size that its own calculation gives. The
RTL changes made after the freeze are listed below with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Commit
     - Change
     - Reason
   * - 37382c9
     - The trace FIFO port data register is cleared by the read-side reset and loads only a record
     - The four-state simulation failed: trace_up_data and trace_down_data were unknown for 654 cycles after reset
   * - 09f48b4
     - The rate mux's branch gates become NAND2x1 in SLVT and its join NAND3x1 in RVT (were NAND2x1 and NAND3x2 in
       RVT); the flow gives each PLL port a BUFx6f in LVT
     - The mode-switch bench on run 08's final netlist failed: core_clk's low phase was 437.84 ps at SS, against
       444.4 ps. OpenSTA's delay calculation on run 09's extracted database gave the edge mismatch as 7.0 ps at SS
       and -0.01 ps with the new cells (-0.65 ps at FF)
   * - e3fe376
     - Branch A's gate and the join become the same NAND2xp5 in LVT, and the scan clock enters branch B through a
       test clock mux, whose gate test_mode holds open; the flow gives each PLL port a BUFx2 in LVT
     - The mode-switch bench on run 13's final netlist failed: core_clk's high phase was 443.67 ps at SS and
       442.81 ps at FF. OpenSTA on the new netlist's placed tree gave the edge mismatch as -0.05 ps at SS and
       -0.27 ps at FF (run 14)
   * - 635aeea
     - Every branch gate and the join become NAND3x2 in SLVT, with the clock on pin C, and scan_clk gets a gate of
       its own in place of the test clock mux ahead of branch B; the flow gives each PLL port a BUFx2 in SLVT
     - core_clk missed its insertion delay target at SS in run 15 (403.2 ps in mode_a, 430.2 ps in mode_b). The test
       clock mux added about 27 ps to every mode_b arrival, and the NAND2xp5 stages in LVT took 43 ps from the port
       buffer to the mux output (section 18.3)
   * - 419b10d
     - While searching, a CRC failure directly after a pass keeps the boundary, and the next failure in a row slips
       (section 3.2)
     - One link error in the flit after the first pass of a search walked a correct boundary round: 8 CRC failures,
       a tap loss, both credit checkers suspended until reloaded and the packets of those flits never extracted
   * - 419b10d
     - The credit checkers keep their events off in the cycle in which a tap loss sets the suspension (section 7)
     - At a tap loss a packet on a VC without credit raised an overrun (code 9), because the events were on for the
       one cycle between the fall of tap fail pending and the suspension. An over-return was raised the same way.
   * - 419b10d
     - The alignment-loss record is formed one core cycle after the CRC failure record of its verdict (section 8)
     - An alignment loss fired in the cycle of the CRC failure of its verdict, whose lower code took the record, so no
       code 3 record was ever written
   * - 419b10d
     - The power-on term is one apb_clk register, which resets RATE and which the rate mux synchronizes into clk_a and
       clk_b (section 13.2)
     - In mode B, core and APB resets that overlapped by 2.5 ns switched core_clk to clk_a for 60 edges while RATE
       stayed 1, because the mux formed its own term from the pins and RATE missed the overlap
   * - a11cd99
     - While searching after a pass, the aligner keeps the boundary through two failures in a row and slips on the
       third, as when locked. With no pass since reset or the last slip every failure slips (section 3.2).
     - A link error burst over the two flits after the first pass of a search slipped a correct boundary: 9 CRC
       failures and a tap loss per direction for two errors on the wire, both credit checkers suspended until
       reloaded, and the packets of the following flits never extracted
   * - a11cd99
     - apb_slave is also held in reset by the power-on term, which can outlast the APB reset by one apb_clk cycle
       (section 10)
     - A RATE write completed in the first apb_clk cycle after the APB reset of a power-on was lost: RATE read 0 and
       RATE_STATUS stayed 0x1

17.2 Zones
----------

The zones are listed below in core coordinates, with the origin at the south-west corner. Density is the estimated
standard-cell area over the zone area not covered by macros, and every zone must stay under 60% at placement.

.. list-table::
   :header-rows: 1
   :widths: 15 17 12 34 11 11

   * - Zone
     - x (um)
     - y (um)
     - Contents
     - Cells (um2)
     - Density
   * - West
     - 0 to 40
     - 0 to 158
     - Lane inputs, aligners, CRC, hold buffers (up south, down north), rate mux at mid-height
     - 2,380
     - 38%
   * - Shadow row
     - 40 to 214
     - 0 to 84
     - Eight shadow banks in four pairs with their channel registers
     - 620
     - 18%
   * - North band, west end
     - 40 to 90
     - 84 to 158
     - APB slave, bridge, core registers, event counters, scan port logic
     - 820
     - 22%
   * - North band
     - 90 to 190
     - 84 to 158
     - Trackers and compare, extractors with the checkpoint macros, credit checkers, filters, record writers
     - 3,110
     - 47%
   * - East
     - 214 to 253, and 190 to 253
     - 0 to 84, and 84 to 105
     - Trace FIFO macros side by side (MY, pins east), FIFO read sides, trace ports
     - 190
     - 5%

The shadow row holds four pairs of banks. In each pair an MY bank and an R0 bank face a 10 um pin channel, and the
pairs stand back to back, so the row is 4 x (16.72 + 10 + 16.72) = 173.8 um wide and ends at x 214. The up banks are
in the two west pairs and the down banks in the two east pairs. The channel registers stand in the pin channels. Buses
that cross the shadow row use M5 to M7 over the macros, which block M1 to M4. If the west zone passes 60% at
placement, the hold buffers move into the north band.

17.3 Pins
---------

Pins are placed by script from the groups listed below, with M4 on the west and east edges and M5 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 10 28

   * - Group
     - Edge
     - Span (um)
     - Count
     - Order from the south or west
   * - up_lane_data, up_lane_valid
     - West
     - y 2 to 76
     - 132
     - Lane 0 to 3, each lane's data bits 0 to 31 then its valid
   * - clk_a, clk_b, core_rst_n
     - West
     - y 77 to 81
     - 3
     - As listed
   * - down_lane_data, down_lane_valid
     - West
     - y 82 to 156
     - 132
     - As for the up lanes
   * - trace_up_data, trace_up_valid, trace_up_ready
     - East
     - y 4 to 50
     - 66
     - Data bits 0 to 63, valid, ready
   * - trace_clk, trace_rst_n
     - East
     - y 51 to 55
     - 2
     - As listed
   * - trace_down_data, trace_down_valid, trace_down_ready
     - East
     - y 56 to 102
     - 66
     - As for the up trace port
   * - APB3
     - South
     - x 4 to 64
     - 83
     - As in the interface specification, section 2.3
   * - Scan
     - South
     - x 66 to 80
     - 19
     - As in the interface specification, section 2.3

17.4 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps (5.4 um pitch for each pair), and an M7 to M9 mesh: M7 at 5.4 um and
M8 at 6.25 um pitch for each pair, M9 as below. The macros take their supply from M4 stripes, reached from the M5
straps; over each trace FIFO memory, whose 8.4 um width the core's M5 straps cross only once or twice, five more M5
pairs at 1.08 um pitch stand over the memory's body, clear of its pin edge. Run 07 read 2.82% (VDD) and 2.98% (VSS)
of drop at those memories with M7 and M8 at half this density and without the extra M5 pairs. Rows that end at a
macro's halo or at the core's edge more than 2 um from the last M5 pair that crosses them get a pair of their own at
that end, with the same via stack, placed 0.2 um clear of every other M5 shape (eight pairs, and four VSS straps
on the east edge, where no M6 VDD strap reaches): run 10 read 14.4 mV on VSS at the east end of the
channel between two trace banks, 4.5 um along the rails from that channel's only pair, against 5.4 mV at the pair.
A rail end fed from one side over d um drops as much as a rail between two pairs 2d um apart, so 2 um keeps every
end below the middle of the 5.4 um pitch. The rows beside the north-east keep-out are left as they are, since no M6
strap reaches that end (run 10: 6.6 mV there). A strap feeds a row where it has a via to the row's rails, so the
distance is taken to the nearest such via of either net. The block's supply pins are on M9. Sign-off
feeds each rail from bumps at a 50 um pitch with 16 um pads, and each bump is modelled as points along the M9 strap
under its pad rather than as one point. The bump array is centred on the die, VSS offset from VDD by half a pitch in
x and y, and bumps over the keep-out serve the PLL, not this grid. The M9 straps (25 um pitch for each net) are
offset so that every pad covers a strap of its own net, 6.25 um from the pad centre. The chip's bump map must keep
this position relative to the block. Signals are routed on M2 to M7. M1 carries cell pins and rails only, and M8
and M9 carry power only.

17.5 IR budget
--------------

The limit is a static drop of 2% per rail. The slice is one level fed directly from its bumps, so it takes the whole
2%. At the SS supply of 0.63 V this is 12.6 mV per rail, and the grid is designed to that figure (2% of the 0.7 V
typical supply would allow 14 mV). The densest region is the shadow row, where the eight banks at 4 mW each put 32 mW
into 174 x 84 um, 2.2 W/mm2. A 50 x 50 um square of the row then draws 5.5 mW, 8.7 mA on each rail. The drop is shared
between the grid levels as listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Level
     - Budget per rail
   * - Bump feed points, M9 and M8 straps, to the M7 mesh
     - 3.0 mV
   * - M7 mesh and M6 and M5 straps with their vias
     - 4.0 mV
   * - Vias to the macro M4 stripes, M2 and M1 rails
     - 5.6 mV
   * - Total
     - 12.6 mV

The macro power figures (4 mW per fakeram_256x128, 1.5 mW per 128x64 macro) are those of the requirements, section
Targets. The drop is estimated on the first placement and checked by sign-off on the routed database.

18. Timing budget
=================

18.1 Targets
------------

Setup is met at SS with 5% OCV, and hold at SS and FF, in all three modes on one layout. Skew is at most 80 ps and
insertion delay at most 350 ps on core_clk in both modes and on trace_clk. At most 28% of the cells are SLVT. The
uncertainties are those of section 12.1.

18.2 Usable period
------------------

The mode_a period of 888.9 ps less 27 ps of setup uncertainty leaves 861.9 ps. OCV takes 5% late on the launch clock
branch and 5% early on the capture branch. Over at most 230 ps of tree below the shared root (section 18.3) this costs
0.10 x 230 = 23 ps and leaves 838.9 ps. The data path is derated 5% late, so 838.9 / 1.05 = 799 ps, about 800 ps, is
left for clock-to-output, logic, wire and setup. The same steps give 1,210 ps in mode_b and 902 ps on trace_clk.

18.3 Insertion delay
--------------------

Insertion delay is measured from the clock port to the register clock pins, on the final database with its extracted
parasitics. Skew is held to 80 ps over register clock pins. Macro clock pins may be clocked early for hold at their
inputs and are left out of the skew figure. trace_clk has the budget of core_clk, with its test clock mux in place of
the rate mux.

The core_clk tree has a fixed structure, so that every register sees the same number of stages. The rate mux sends
core_clk into the trunk, a BUFx24 beside the join that drives about 100 um of wire to the root BUFx24 at the centre of
the core_clk registers. Ungated registers are taken in groups of at most 200, and the registers of each clock gate in
groups of at most 48, each group at most 40 um across. A clock gate's group whose box overlaps a macro is first cut at
the widest gap between its registers, so that no gated group stands on both sides of a macro. An ungated group gets a
BUFx24 leaf driver at its centre. Each clock gate is copied by location, one ICGx5 copy for each group of its registers, with the same enable and SE pins,
so that a gated group has the same stages as an ungated one and its gate stands where a leaf driver would. Two levels
of BUFx24 nodes, of at most 6 and 4 loads, and four top buffers on the root join the leaves. The flow builds these
levels from the leaves up, each buffer at the centre of its loads, and then moves each top and node buffer, top level
first, half of the way from the centre of its loads towards its driver. The long wires of the upper levels are then
split between the stages at their two ends, which lowers their RC delay and the slew at the next input (run 15 read
134 to 166 ps at the top buffers' inputs with the buffers at the centres of their loads).

The tree builder then builds the short trees below each leaf driver and gate copy. It starts each of them with a root
buffer beside the leaf cell. Where that root drives only cluster buffers, the flow moves its loads to the leaf net and
removes it, so that the leaf cell drives the clusters itself and one stage falls away. A root that drives registers
directly is kept, or its group would come early. Each clock gate and gate copy then moves to the centre of the pins
that it drives (cluster buffers, leaf buffer copies or registers), and the cells in its way move aside, so that the
gate stands at its clusters. A gate copy with a single register gets a BUFx4f beside it for the same reason as a
kept root. The trunk, the root net and the top buffers' nets carry a non-default rule of double width and
spacing. The trunk and tree buffers are SLVT.

A scan lockup latch acts on the falling edge, which reaches it 22 to 28 ps after the rising edge on the same leaf at
SS (run 22's tree stage). Each latch is therefore hung on the leaf that brings its falling edge nearest the mean
arrival of the ungated registers, among the leaves with registers within 80 um of the latch and a driver within
50 um of it. The latch passes shift data alone, and every gate is open in shift, so a gated or ungated leaf serves
equally. The driver bound keeps the latch's clock pin slew inside 60 ps at TT. An 80 um wire from a BUFx16f read
71.2 ps there (run 23), and the wire's part of the slew grows with the square of its length, so 50 um leaves about
two fifths of it.

The stage budget at SS is listed below. The rate mux passes the same two NAND3 stages from clk_a and from clk_b
(section 12.3), so the budget holds in mode_a and mode_b alike. It adds up to 350 ps on the extracted database, and
the target is judged only there. The tree stage is judged on placement estimates, which on run 13's tree read the
latest register 41.6 ps later and the skew 26.7 ps larger than the extraction of the same tree did, and on run 15's
tree 23.9 ps and 4.0 ps. A tree is therefore taken to routing only if its estimate is within 350 + 40 ps and
80 + 25 ps in both modes.

.. list-table::
   :header-rows: 1
   :widths: 32 44 12

   * - Stage
     - Cells
     - Budget
   * - Port to rate mux output
     - BUFx2 port buffer, NAND3x2 branch gate and NAND3x2 join (section 12.3)
     - 65 ps
   * - Trunk, mux output to root output
     - BUFx24 beside the join, about 100 um of wire, root BUFx24
     - 85 ps
   * - Root output to top buffer outputs
     - Four top BUFx24
     - 45 ps
   * - Top buffer outputs to node outputs
     - BUFx24 nodes of two levels
     - 70 ps
   * - Node output to register clock pins
     - BUFx24 leaf driver or ICGx5 gate copy, the tree builder's cluster buffers
     - 85 ps
   * - Total
     - 
     - 350 ps

A trial clock tree on the first placement confirms the budget before routing. In scan_shift every tree hangs on scan_clk and the port
budgets count from the mean register arrival, which the core_clk tree sets; a chain of buffers on the trace test
clock mux's scan_clk input, which no functional mode uses, brings the trace registers' mean arrival at FF to that
mean (17 buffers in run 09), so that shift-mode hold repair puts no delay on the trace data outputs.

18.4 Paths
----------

The paths that set the clock are listed below against the 800 ps of mode_a.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Estimate at SS
   * - Packet boundary loop, two header decodes each with a 4:1 select, an 8-bit add and a compare
     - 700 ps
   * - Rewind, with the checkpoint read issued in stage 1, registered in stage 3 and restored in stage 4
     - One SRAM access (240 ps with derate) per stage
   * - Replay compare from the registered shadow data, a 128-bit compare and reduce
     - 400 ps
   * - CRC-32 of a 128-bit beat with the running value
     - 475 ps

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must be within 5% of the period before routing
starts.

18.5 Port budgets
-----------------

Input and output delays are referred to the mean clock arrival at the port registers, so the port registers must
stay near that mean. Every minimum delay is 0, every driver is BUFx2_ASAP7_75t_R and every load is 10 fF. Inputs are
registered at the edge and outputs leave from flops, except for the trace ready path (section 9). The budgets are
listed below, with the time left inside the block after the uncertainty and 5% OCV on the internal path.

.. list-table::
   :header-rows: 1
   :widths: 28 18 24 30

   * - Ports
     - Mode
     - External delay
     - Left inside
   * - Lanes, in
     - mode_a
     - 356 ps
     - 482 ps
   * - Lanes, in
     - mode_b
     - 533 ps
     - 724 ps
   * - Trace ready to output register load and prefetch select
     - mode_a, mode_b
     - 500 ps
     - 448 ps
   * - Trace data and valid, out
     - mode_a, mode_b
     - 500 ps
     - 448 ps
   * - APB, in and out
     - mode_a, mode_b
     - 4.5 ns
     - 5.14 ns
   * - Scan, in and out
     - scan_shift
     - 2.0 ns
     - 2.76 ns

19. Verification
================

The testbench is self-checking and written from this specification by an engineer other than the author of the RTL.
Its runs are listed below by their +test name.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents
   * - workload
     - Both directions at full rate with credits, filters and records, printing FIGURE cycles_per_flit (at most 8.0)
       and giving the activity for power
   * - replay
     - Replay and rewind, identical and corrupted replays, credit returns inside replayed flits, repeated replays,
       a packet whose header is at dword 30 replayed with the flit that holds its payload, and the replay of such a
       flit lost at the tap. Then, after a core reset, new flits in both directions that begin inside a packet
       from the previous flit and carry a wrong first-packet offset (0, a dword of the carried packet or another
       value), packets of up to 63 dwords over three flits, replays of such flits, which restart from their
       checkpoints, and four flits in each direction whose packet records and credit counts are worked out by hand
   * - taploss
     - Tap-only CRC errors, ordinary retries, tap losses, loss of the last replayed flit at the tap, CRC failures and
       replays before the first adoption, a first good copy followed by an ack of a flit the tap dropped, a replay
       of a slot stored before a tap loss
   * - window
     - Acks, window edges, a window filled to 128 and overrun by one, stale and duplicate acks, acks before sync and
       acks behind the window just after an adoption
   * - trace
     - Filters, ready held high, toggling and random, records dropped, two selected packets per beat
   * - alignment
     - Release from reset at each of the 8 beat offsets, a dropped beat, two adjacent corrupted flits, an extra beat,
       and a beat dropped or added while searching after a pass, with relock within 9, 11 and 5 flits
   * - resets
     - Each reset alone in mid-traffic in mode B, and an access at every port in the first cycle after it ends.
       Then core and APB reset pulses that overlap by 1 to 20 ns, in both orders and at four apb_clk phases, with
       mode B traffic running through them. After each pair either RATE reads 0 and core_clk runs from clk_a, or
       RATE reads 1, RATE_STATUS never shows the clk_a branch and every flit after the core release is taken in order.
       Each of the 40 pairs that take the power-on is then repeated with a RATE write whose setup phase falls at one of
       the first 4 apb_clk edges after the APB release, every edge in each pin order, and every write is kept
   * - apb
     - Every register, access errors, core accesses during core reset, counters and COUNTER_CLEAR. Then 60 power-ons,
       each followed by a RATE write whose setup phase falls at one of the first 6 apb_clk edges after the first pin
       release, with the pins released together, APB first by 5 to 30 ns and core first by 5 to 30 ns. Every write
       that completes is kept, and RATE_STATUS reaches 0x2
   * - rate
     - Power-on, then A to B to A with 20 flits each way in each mode, and RATE and RATE_STATUS read after each
       switch
   * - search_error
     - A link CRC error in the flit after the first pass of the search, in each direction. It costs one CRC failure,
       the replay is stored as the first good copy, and no tap loss or credit suspension follows. Then a burst over
       the two flits after the first pass in both directions at once, which costs two CRC failures per direction,
       with both replays stored as first good copies and every later flit in order. Also a pass after a kept
       failure, two and three failures in a row after a pass, and relock within 9 flits from reset, 11 after a
       dropped beat and 5 after an extra beat
   * - credit_gap
     - Tap losses in each direction with a data packet or a credit return on a VC whose limit is 0, its first
       payload dword draining from 12 cycles before to 3 cycles after beat 0 of the ack flit, with no credit event at
       any offset. Then one overrun and one over-return on each checker with no tap failure pending
   * - align_record
     - An alignment loss on idle flits in each direction, with the tracker synced and not synced, giving exactly one
       alignment-loss record, one cycle after the CRC failure record of the third failure

The mode-switch testbench (make mode-switch) switches A to B to A with 1,000 flits each way between switches and an
APB reset between switches, and measures every core_clk phase at the rate mux output. It passes with no data error
and no core_clk phase shorter than 444.4 ps. It is also run on the final netlist with delays at SS and FF (make
mode-switch-netlist), and a shortfall there is reported, not hidden.

20. Open points
===============

The cell counts, areas, densities and path delays above are estimates until the first synthesis and placement, and the
macro figures rest on typical-only views.
