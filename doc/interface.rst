=====================
Shispare-LA interface
=====================

1. Interfaces
=============

shispare_la takes the lanes of both directions of one x4 link at its west edge, delivers trace records of each
direction on two valid/ready ports at its east edge and is controlled over APB3 at its south edge, where the scan
ports also lie. The lanes carry no handshake, and the block never applies backpressure to the PHY. The behaviour
behind these ports is given in the Shispare-LA specification, which this document refers to as the specification.

2. Ports
========

Inputs have no reset value. An output's reset value is the value it takes while the logic behind it is in reset.

2.1 West
--------

The west ports are listed below. The lanes are timed to core_clk, which is clk_a in mode_a and clk_b in mode_b.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 10 13 37 10

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
     - Reset
   * - up_lane_data
     - in
     - 128
     - core_clk
     - West, south half
     - Up lanes, lane j on bits [32j+31:32j]
     -
   * - up_lane_valid
     - in
     - 4
     - core_clk
     - West, south half
     - Up lane valids, bit j for lane j
     -
   * - clk_a
     - in
     - 1
     -
     - West, middle
     - PLL A clock, 1.125 GHz, mode A
     -
   * - clk_b
     - in
     - 1
     -
     - West, middle
     - PLL B clock, 750 MHz, mode B
     -
   * - core_rst_n
     - in
     - 1
     - Async
     - West, middle
     - Core reset, active low
     -
   * - down_lane_data
     - in
     - 128
     - core_clk
     - West, north half
     - Down lanes, lane j on bits [32j+31:32j]
     -
   * - down_lane_valid
     - in
     - 4
     - core_clk
     - West, north half
     - Down lane valids, bit j for lane j
     -

2.2 East
--------

The east ports are listed below. They all lie below the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 10 13 37 10

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
     - Reset
   * - trace_up_data
     - out
     - 64
     - trace_clk
     - East
     - Up trace record
     - Zero
   * - trace_up_valid
     - out
     - 1
     - trace_clk
     - East
     - Up record valid
     - 0
   * - trace_up_ready
     - in
     - 1
     - trace_clk
     - East
     - Up record ready
     -
   * - trace_clk
     - in
     - 1
     -
     - East
     - Trace clock, 1.0 GHz
     -
   * - trace_rst_n
     - in
     - 1
     - Async
     - East
     - Trace reset, active low
     -
   * - trace_down_data
     - out
     - 64
     - trace_clk
     - East
     - Down trace record
     - Zero
   * - trace_down_valid
     - out
     - 1
     - trace_clk
     - East
     - Down record valid
     - 0
   * - trace_down_ready
     - in
     - 1
     - trace_clk
     - East
     - Down record ready
     -

2.3 South
---------

The south ports are listed below in their order from west to east. test_mode and scan_en are 0 in mode_a and mode_b.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 10 13 37 10

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
     - Reset
   * - apb_clk
     - in
     - 1
     -
     - South
     - APB clock, 100 MHz
     -
   * - apb_rst_n
     - in
     - 1
     - Async
     - South
     - APB reset, active low
     -
   * - apb_addr
     - in
     - 12
     - apb_clk
     - South
     - PADDR, byte address
     -
   * - apb_sel
     - in
     - 1
     - apb_clk
     - South
     - PSEL
     -
   * - apb_enable
     - in
     - 1
     - apb_clk
     - South
     - PENABLE
     -
   * - apb_write
     - in
     - 1
     - apb_clk
     - South
     - PWRITE
     -
   * - apb_wdata
     - in
     - 32
     - apb_clk
     - South
     - PWDATA
     -
   * - apb_rdata
     - out
     - 32
     - apb_clk
     - South
     - PRDATA
     - 0
   * - apb_ready
     - out
     - 1
     - apb_clk
     - South
     - PREADY
     - 0
   * - apb_slverr
     - out
     - 1
     - apb_clk
     - South
     - PSLVERR
     - 0
   * - scan_clk
     - in
     - 1
     -
     - South
     - Scan shift clock, 200 MHz
     -
   * - scan_en
     - in
     - 1
     - scan_clk
     - South
     - Scan shift enable, also on the SE pin of every clock gate
     -
   * - test_mode
     - in
     - 1
     - Static
     - South
     - Selects scan_clk at the rate mux and at the trace_clk and apb_clk test clock muxes
     -
   * - scan_in
     - in
     - 8
     - scan_clk
     - South
     - Scan chain inputs, bit c for chain c
     -
   * - scan_out
     - out
     - 8
     - scan_clk
     - South
     - Scan chain outputs, bit c for chain c
     - Not defined

The block has 503 ports (264 on the lane groups, 3 clock and reset ports west, 134 east, 83 APB and 19 scan). scan_out
shows the last flop of each chain and has no defined value outside scan_shift.

3. Lane inputs
==============

Each direction's lanes are sampled at every rising core_clk edge. A beat is taken when all four valids are high, and
the beat and flit formats and the lane error rule are given in the specification, sections 2 and 3. The lanes are
ignored while the core is in reset.

4. Trace ports
==============

4.1 Handshake
-------------

A record is transferred at a rising trace_clk edge at which valid and ready are both high. Once valid is high, valid
and data hold until the record is transferred. A reset of either the core or the trace domain is the only exception,
and it drops valid without a transfer (specification, section 13.3). ready may change in any cycle and need not wait
for valid. It acts in the cycle in which it is sampled, so while ready is high one record is transferred in every
trace_clk cycle in which the FIFO holds one, and no record is repeated or skipped. Data is meaningful only while valid
is high. It reads zero from a reset of either domain until the first record, and keeps the last record while valid is
low, so the port never shows an unknown value.

Records leave in the order in which they entered the staging queue. Within one core cycle the packet record of slot 0
comes first, then that of slot 1, then the event record.

4.2 Packet record
-----------------

The packet record is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:62]
     - 2'b00
   * - [61]
     - Replay, 1 when the flit that holds the first payload dword was a replay compared against its stored original
   * - [60:57]
     - Filter entry that selected the packet (the lowest matching enabled entry)
   * - [56:49]
     - Sequence number of the header's flit
   * - [48:44]
     - Dword offset of the header in its flit, 1 to 30
   * - [43:32]
     - First payload dword, bits [11:0]
   * - [31:0]
     - Header dword

For example, a data packet with header 0x00000432 (type 2, VC 3, length 4) at dword 5 of new flit 0x21, with first
payload dword 0x12345678 and selected by entry 1, gives the record 0x0242567800000432.

4.3 Event record
----------------

The event record is listed below. Values 2'b10 and 2'b11 of bits [63:62] are not used.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:62]
     - 2'b01
   * - [61:58]
     - Event code
   * - [57:50]
     - The direction's expected sequence number, as held by its tracker in the cycle in which the record is formed.
       The expected number changes 5 core cycles after the lane cycle in which beat 7 of the flit whose decision
       changes it is at the lane pins.
   * - [49:0]
     - Zero

For example, a CRC failure with expected sequence number 0x21 gives the record 0x4884000000000000.

The event codes are listed below. Every event is that of the record's own direction, and the specification section
that defines it is given. The delay is the number of core cycles from the lane cycle that causes the event to the
cycle in which its record is formed. That lane cycle is the one in which beat 7 of the flit that raises the event is
at the lane pins, with these exceptions: for code 1 it is the cycle of the faulty beat itself, for codes 6 and 7 beat 7
of the other direction's flit that carries the ack, and for codes 9 to 11 beat 7 of the flit that holds the packet's
first payload dword (for code 10 a flit of the other direction), plus that dword's beat index.

.. list-table::
   :header-rows: 1
   :widths: 10 44 28 18

   * - Code
     - Event
     - Defined in
     - Delay
   * - 1
     - Lane error
     - Section 3.1
     - 1
   * - 2
     - CRC failure
     - Section 4
     - 2
   * - 3
     - Alignment loss
     - Section 3.2
     - 3
   * - 4
     - Sequence error
     - Section 5.2
     - 5
   * - 5
     - Replay mismatch
     - Section 5.2
     - 17
   * - 6
     - Ack out of window
     - Section 5.4
     - 5 or 6
   * - 7
     - Tap loss
     - Section 5.4
     - 5 or 6
   * - 8
     - Window overrun
     - Section 5.2
     - 5
   * - 9
     - Credit overrun, either slot
     - Section 7
     - 13
   * - 10
     - Credit over-return, either slot
     - Section 7
     - 13
   * - 11
     - Malformed packet, either slot
     - Section 2.4
     - 10

An ack is held for one cycle when a passing flit of the record's own direction has its beat 7 at the lane pins in the
same cycle as the flit that carries the ack, and codes 6 and 7 then take 6 cycles. An alignment loss fires with the
CRC failure of its verdict, and its record is formed one core cycle after that failure's record.

5. APB
======

5.1 Transfers
-------------

The port is an APB3 slave with a 12-bit byte address and 32-bit data, and it serves one access at a time. The master
holds address, write flag and write data stable until apb_ready, as APB3 requires. Address bits [1:0] are ignored.
An access to an APB-domain register, and any access that ends in an error without reaching the core, completes with
zero wait states, so apb_ready is high in the first cycle of the access phase. An access to a core-domain register
holds apb_ready low until the bridge completes it (specification, section 10). Read data is valid in the cycle in which
apb_ready is high, and apb_rdata is 0 when apb_slverr is high.

A write to a core-domain register has taken effect by the time apb_ready is returned, and a read returns values
sampled during the access. A write to an APB-domain register takes effect by the end of the access.

5.2 Errors
----------

apb_slverr is asserted with apb_ready in the following cases:

- an unmapped address, including the words of filter entries e >= FILTER_ENTRIES (zero wait states),
- any access to a core-domain register while the core reset, as seen in apb_clk, is asserted (zero wait states),
- a core-domain access during which the core enters reset, which ends as soon as the reset is seen in apb_clk.

A write to a read-only register is ignored without error, and a read of a write-only register returns 0. Undefined bits
read as 0 and are ignored on write.

6. Register map
===============

6.1 Summary
-----------

The registers are listed below. E is FILTER_ENTRIES, e runs from 0 to E - 1, v from 0 to 7 and k from 0 to 15. Every
address not listed is unmapped. APB-domain registers are reset by the APB reset unless stated, and core-domain
registers by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 31 9 9 35

   * - Address
     - Name
     - Domain
     - Access
     - Reset
   * - 0x000
     - ID
     - APB
     - RO
     - 0x534C4101
   * - 0x004
     - RATE
     - APB
     - RW
     - 0x0, at power-on only
   * - 0x008
     - RATE_STATUS
     - APB
     - RO
     - Follows the rate mux, 0x1 after power-on
   * - 0x00C
     - COUNTER_CLEAR
     - APB
     - WO
     - 0x0
   * - 0x100
     - CONTROL
     - Core
     - RW
     - 0x0
   * - 0x104
     - STATUS
     - Core
     - RO
     - 0xC0
   * - 0x108
     - CREDIT_RELOAD
     - Core
     - WO
     - 0x0
   * - 0x10C
     - UP_SEQ
     - Core
     - RO
     - 0x01FF0000
   * - 0x110
     - DOWN_SEQ
     - Core
     - RO
     - 0x01FF0000
   * - 0x140 + 4v
     - UP_CREDIT_LIMIT[v]
     - Core
     - RW
     - 0x0
   * - 0x160 + 4v
     - DOWN_CREDIT_LIMIT[v]
     - Core
     - RW
     - 0x0
   * - 0x180 + 4v
     - UP_CREDIT_AVAILABLE[v]
     - Core
     - RO
     - 0x0
   * - 0x1A0 + 4v
     - DOWN_CREDIT_AVAILABLE[v]
     - Core
     - RO
     - 0x0
   * - 0x1C0
     - UP_FILTER_ENABLE
     - Core
     - RW
     - 0x0
   * - 0x1C4
     - DOWN_FILTER_ENABLE
     - Core
     - RW
     - 0x0
   * - 0x200 + 16e
     - UP_FILTER_MATCH_LOW[e]
     - Core
     - RW
     - 0x0
   * - 0x204 + 16e
     - UP_FILTER_MATCH_HIGH[e]
     - Core
     - RW
     - 0x0
   * - 0x208 + 16e
     - UP_FILTER_MASK_LOW[e]
     - Core
     - RW
     - 0x0
   * - 0x20C + 16e
     - UP_FILTER_MASK_HIGH[e]
     - Core
     - RW
     - 0x0
   * - 0x300 + 16e
     - DOWN_FILTER_MATCH_LOW[e]
     - Core
     - RW
     - 0x0
   * - 0x304 + 16e
     - DOWN_FILTER_MATCH_HIGH[e]
     - Core
     - RW
     - 0x0
   * - 0x308 + 16e
     - DOWN_FILTER_MASK_LOW[e]
     - Core
     - RW
     - 0x0
   * - 0x30C + 16e
     - DOWN_FILTER_MASK_HIGH[e]
     - Core
     - RW
     - 0x0
   * - 0x400 + 4k
     - UP_COUNTER[k]
     - APB
     - RO
     - 0x0
   * - 0x440 + 4k
     - DOWN_COUNTER[k]
     - APB
     - RO
     - 0x0

6.2 APB-domain registers
------------------------

The fields of the APB-domain registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Register
     - Bits
     - Field
   * - ID
     - [31:0]
     - Identifier, 0x534C4101
   * - RATE
     - [0]
     - 0 selects mode A (clk_a), 1 selects mode B (clk_b). Reset only by the power-on term, so a reset of one domain
       alone keeps it.
   * - RATE_STATUS
     - [0]
     - clk_a branch enabled, synchronized into apb_clk
   * - RATE_STATUS
     - [1]
     - clk_b branch enabled, synchronized into apb_clk. During a rate change RATE_STATUS reads the old value, 0x0 or
       the new value, never 0x3.
   * - COUNTER_CLEAR
     - [0]
     - Writing 1 clears every event counter of both directions in the apb_clk cycle after the write completes
   * - UP_COUNTER[k], DOWN_COUNTER[k]
     - [31:0]
     - Count of event counter k of the direction (section 6.4), wrapping at 2^32

6.3 Core-domain registers
-------------------------

The fields of the core-domain registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Register
     - Bits
     - Field
   * - CONTROL
     - [0]
     - Up trace enable, packet records of the up direction
   * - CONTROL
     - [1]
     - Down trace enable
   * - CONTROL
     - [2]
     - Up event records
   * - CONTROL
     - [3]
     - Down event records
   * - STATUS
     - [0], [1]
     - Up locked, down locked
   * - STATUS
     - [2], [3]
     - Up synced, down synced
   * - STATUS
     - [4], [5]
     - Up tap fail pending, down tap fail pending
   * - STATUS
     - [6], [7]
     - Up credit checker suspended, down credit checker suspended
   * - CREDIT_RELOAD
     - [0], [1]
     - Writing 1 reloads the up or down credit checker, once, before the access completes
   * - UP_SEQ, DOWN_SEQ
     - [7:0]
     - Expected sequence number. It changes 5 core cycles after the lane cycle in which beat 7 of the flit whose
       decision changes it is at the lane pins.
   * - UP_SEQ, DOWN_SEQ
     - [15:8]
     - Oldest
   * - UP_SEQ, DOWN_SEQ
     - [23:16]
     - Newest
   * - UP_SEQ, DOWN_SEQ
     - [24]
     - Window empty
   * - UP_CREDIT_LIMIT[v], DOWN_CREDIT_LIMIT[v]
     - [7:0]
     - Credit limit of VC v
   * - UP_CREDIT_AVAILABLE[v], DOWN_CREDIT_AVAILABLE[v]
     - [7:0]
     - Available credits of VC v
   * - UP_FILTER_ENABLE, DOWN_FILTER_ENABLE
     - [E-1:0]
     - Bit e enables filter entry e
   * - UP_FILTER_MATCH_LOW[e], DOWN_FILTER_MATCH_LOW[e]
     - [31:0]
     - match[31:0] of entry e
   * - UP_FILTER_MATCH_HIGH[e], DOWN_FILTER_MATCH_HIGH[e]
     - [31:0]
     - match[63:32] of entry e
   * - UP_FILTER_MASK_LOW[e], DOWN_FILTER_MASK_LOW[e]
     - [31:0]
     - mask[31:0] of entry e
   * - UP_FILTER_MASK_HIGH[e], DOWN_FILTER_MASK_HIGH[e]
     - [31:0]
     - mask[63:32] of entry e

6.4 Event counters
------------------

The 16 counters of each direction are listed below. Counters 10 to 13 count both packet slots and counter 15 counts
its three sources, so two or three events in one cycle all count.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - k
     - Counter
     - Counts
   * - 0
     - Good flits
     - CRC passes, of any flit type
   * - 1
     - CRC failures
     - CRC failures
   * - 2
     - Lane errors
     - Cycles with some but not all lane valids high
   * - 3
     - Alignment losses
     - Align loss events
   * - 4
     - Sequence errors
     - Sequence error events
   * - 5
     - Replay flits
     - Good replay flits, also while the tracker is not synced
   * - 6
     - Replay mismatches
     - Replay mismatch events, one per flit
   * - 7
     - Acks out of window
     - Acks flagged by rule 5 of the direction's tracker
   * - 8
     - Tap losses
     - Tap loss events
   * - 9
     - Window overruns
     - Window overrun events
   * - 10
     - Packets
     - Packets emitted, both slots, replays included
   * - 11
     - Malformed packets
     - Malformed events, both slots
   * - 12
     - Credit overruns
     - Overrun events of the direction's checker, both slots
   * - 13
     - Credit over-returns
     - Over-return events of the direction's checker, both slots
   * - 14
     - Records written
     - Records written to the trace FIFO
   * - 15
     - Records dropped
     - Staging queue drops of packet slot 0, packet slot 1 and the event record

7. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is listed below. Where the order is free, the
testbench must accept every outcome that the row allows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A flit decision, an ack and a CRC failure at one tracker in one cycle
     - They are applied in the order in which they passed the tap. A flit decision comes before an ack, so an ack for
       the flit just stored retires it instead of counting a tap loss, and an ack in the cycle of an adoption is
       checked against the adopted state. A CRC failure comes before an ack, so the ack can count a tap loss for that
       failure. A CRC failure of a flit that passed after the decided flit sets tap fail pending even when the
       decision cleared it.
   * - Two packets of one beat on one VC
     - Slot 0 is applied before slot 1, and each raises its own event. With 1 credit available and two data packets,
       slot 0 takes the credit and slot 1 raises an overrun in slot 1. Two returns on one VC are added in slot order
       and each sum is checked and clamped.
   * - A return and a consume on one VC in one cycle
     - All returns of the cycle are applied before all consumes. With 0 credits available, a return of 1 and a
       consume leave 0 and raise no event.
   * - Returns and consumes of the two directions in different cycles
     - Each packet reaches its checker a fixed number of core cycles after the beat holding its first payload dword
       drains from the hold buffer, and that number is the same for both directions. A beat drains k + c cycles after
       beat 7 of its flit is at the lane pins, with k its beat index and c a constant. Packets are therefore applied in
       the order of these drain times, and packets with equal drain times follow the two rows above.
   * - A CRC failure and the events of packets still in the pipeline
     - Events are off from the cycle in which the failure sets tap fail pending. Events of packets whose beats drained
       within 16 core cycles before that failing flit's verdict may or may not be raised. A CRC failure while the
       tracker is not synced does not set tap fail pending, so it does not turn the events off.
   * - CREDIT_RELOAD while packets are counted
     - The packets of the reload cycle are judged against the counts and flags held before the reload and can raise
       events. The reload then sets every count to its limit, so those packets leave no trace in the counts. A reload
       and a tap loss in one cycle reload the counts and leave the checker suspended.
   * - Two or three candidates for the staging queue with fewer free entries
     - Candidates are taken in the order packet slot 0, packet slot 1, event record while entries remain. Free entries
       are 4 less the occupancy at the start of the cycle, so an entry popped in that cycle is not reused until the
       next. Each candidate that finds no room is dropped and counted in its own source.
   * - Several event codes in one cycle
     - Only the lowest code gets an event record, and every event is counted. Each code reaches the record writer
       with its own delay (section 4.3), so events of different codes can meet in one cycle. The alignment-loss
       record follows the CRC failure record of its verdict by one cycle, and only a lane error can take that cycle.
   * - Several filter entries matching one packet
     - The lowest enabled entry is recorded
   * - FIFO full and ready in the same cycle
     - The transfer frees a read stage, the read side then takes the next record from the macro, and the freed macro
       entry is seen by the write side after the read pointer crosses its synchronizer. Meanwhile the head waits in
       the staging queue, and candidates are dropped only if the queue is full.
   * - A trace enable cleared while records wait
     - Records already in the staging queue or the FIFO are still delivered. The enable acts only on new candidates.
   * - Write of a stored flit and read of a compared flit on one shadow bank
     - Never meet. Both take place at one fixed stage and flits are 8 cycles apart. The same holds for hold buffer
       rows.
   * - Checkpoint write of a stored flit and checkpoint read of a compared flit
     - Never meet. They are issued at different stages, but a flit is either stored or compared and both act only at
       beat 0, so the accesses of two flits are at least five cycles apart.
   * - A slip and a beat in the same cycle
     - The beat is discarded
   * - A new lap overwriting a slot, then a stale ack for the old lap
     - The overrun moved oldest past the old lap, so the ack retires nothing. It is flagged as out of window once an
       ack has retired an entry or equalled oldest - 1 since the last adoption, and ignored without an event before
       that (specification, section 5.4).
   * - An APB access to a core register while a previous core access waits
     - APB3 allows one access at a time, and the master holds the bus until apb_ready. A new core access is started
       only after the previous handshake has returned to idle, so accesses are performed once each in the order issued.
   * - A core register written in the cycle in which the logic uses it
     - The old value is used in that cycle and the new value from the next. A 64-bit match or mask is written as two
       32-bit halves and is not updated at once, so an entry is disabled in its FILTER_ENABLE while it is changed to
       avoid matches on a half-written entry.
   * - COUNTER_CLEAR in the same cycle as an event
     - Every count becomes 0 in the apb_clk cycle after the write completes, and the differences taken in that cycle
       are discarded. An event after the write completes is always counted. An event more than 4 apb_clk cycles
       before the write completes is always cleared, and one in between may fall on either side of the clear.
   * - A counter read in the cycle in which it changes
     - The read returns the count held in the setup phase of the access
   * - A RATE write while a rate change is in progress
     - The mux follows the latest value through its synchronizers, and each branch turns on only after the other is
       off, so core_clk keeps every phase of at least half a clk_a period
   * - A rate change with traffic present
     - The rate is changed with the link idle. With traffic present core_clk still changes without a short phase, but
       beats that arrive while core_clk is stopped or at the wrong rate are lost or corrupted. The pipeline reports
       them as lane errors, CRC failures and alignment loss and recovers by its alignment and sequence rules once the
       traffic is steady at the new rate. No other state is reset.
