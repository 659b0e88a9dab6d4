Firecrest-FHRX interface
========================

Firecrest-FHRX takes eight MAC receive streams of eCPRI frames carrying O-RAN
U-plane data, writes the resource elements (REs) that arrive on time into a grid
of two symbol slots, reports which data arrived, and returns REs to the L1
engines through a drain port. This document gives what is seen at the ports and
registers of the top level ``fhrx`` and at the boundary of the port partition
``fhrx_port``, with enough detail to verify the design from it. Sizes and
budgets are derived in the Firecrest-FHRX plan.

All numbers are decimal unless written as ``0x``. Bit 0 is the least
significant bit. A "tick" is the start of a new accepting symbol, described in
`Symbol time`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz. Everything but the MAC sides and the register slave runs on it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``cfg_clk_out``
     - out
     - Register clock, ``core_clk`` divided by 2 (500 MHz). The AXI4-Lite master runs on it.
   * - ``cfg_rst_n``
     - in
     - Register reset, active low, asynchronous assertion.
   * - ``rx_clk0`` to ``rx_clk7``
     - in
     - MAC receive clock of each port, 156.25 MHz, asynchronous to every other clock.
   * - ``rx_rst_n0`` to ``rx_rst_n7``
     - in
     - MAC-side reset of each port, active low, asynchronous assertion.
   * - ``scan_clk``
     - in
     - Test clock, 200 MHz, used in scan shift only.
   * - ``scan_mode``, ``scan_en``
     - in
     - Both 0 in functional operation, both 1 in scan shift.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - Scan chains. Chain ``4p + c`` (c = 0 to 3) belongs to partition p, chains 32 to 35 to the top.

Each reset is released through a synchronizer in its own domain, so the logic
leaves reset four cycles of its clock after the port rises. The divider that
makes ``cfg_clk_out`` is reset only while both ``core_rst_n`` and
``cfg_rst_n`` are low, so ``cfg_clk_out`` keeps running through a reset of
either one alone. The register side's synchronizer also clears its output at
once, so the AXI4-Lite slave is held in reset while ``cfg_rst_n`` is low, even
when ``cfg_clk_out`` has stopped.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every core-side register returns to its reset value, the flow tables and
       partition counters included. The slot states are emptied and the grid is
       cleared: for 2,048 cycles after release, every word of every bank is
       written with zero, which is a valid codeword of RE value 0. The input
       FIFO of every port is emptied, and the frame in flight on each port ends
       as truncated. Each port then discards MAC beats until the first frame
       start after the clear has ended. ``drain_req_ready`` stays low until the
       clear ends. AXI4-Lite accesses to core-side registers (addresses
       ``0x0100`` and above) are answered as given in `Registers`_, and the
       configuration registers below ``0x0100`` stay usable.
   * - ``cfg_rst_n``
     - The AXI4-Lite slave and the configuration registers return to their
       reset values, which take effect in the core at once. A transfer in
       progress is abandoned without a response. ``s_axil_awready``,
       ``s_axil_wready`` and ``s_axil_arready`` stay low until the reset has
       ended. Traffic, the grid and the flow tables are not affected.
   * - ``rx_rst_nk``
     - The MAC side of port k returns to reset, and its input FIFO is emptied.
       The frame in flight on port k ends as truncated, and port k discards
       MAC beats up to its first frame start after the release, as given in
       `MAC receive streams`_. Other ports are not affected.

No port accepts a transfer while the logic behind it is in reset. The ready
signals fall at most 3 cycles of their clock after the reset port falls. MAC
beats that arrive while the port's MAC side or core side is in reset are
discarded, and the first beat that the port takes after either reset is a frame
start. An access issued in the first cycle after a reset ends is held until the
logic is out of reset, and then completes normally.

MAC receive streams
-------------------

Each port k has one AXI4-Stream receive interface on ``rx_clkk``, without
backpressure.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``mack_tvalid``
     - 1
     - Beat valid. Beats can have gaps between them. A frame must reach its
       last beat within 8,000 core cycles of its first (about 10,000 bytes at
       10 Gb/s).
   * - ``mack_tdata``
     - 64
     - Frame bytes. The first byte of the beat is in bits 7:0.
   * - ``mack_tkeep``
     - 8
     - Byte enables. All ones except on the last beat, whose valid bytes are the low ones.
   * - ``mack_tlast``
     - 1
     - Last beat of a frame.
   * - ``mack_tuser``
     - 1
     - On the last beat: the frame is bad (FCS error). Ignored on other beats.

The MAC removes the FCS. A frame starts with the beat after a ``tlast`` beat.
A MAC may still be in the middle of a frame when ``rx_rst_nk`` rises, and its
payload can hold anything, so after that release the port takes the beat after
the first ``tlast`` beat as its first frame start. This holds at power-up too:
the first frame that the MAC sends after ``rx_rst_nk`` rises is discarded.

Frame format
~~~~~~~~~~~~

Fields are big-endian. Offsets are in bytes from the start of the frame, for a
frame without a VLAN tag; a VLAN tag adds 4 to every offset after byte 11.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
     - Accepted values
   * - 0
     - 12
     - Destination and source MAC addresses
     - any
   * - 12
     - 2
     - EtherType, or 0x8100 followed by a 2-byte TCI and then the EtherType
     - 0xAEFE
   * - 14
     - 1
     - eCPRI revision (bits 7:4), reserved (bits 3:1), concatenation C (bit 0)
     - revision 1, C = 0
   * - 15
     - 1
     - eCPRI message type
     - 0 (IQ data)
   * - 16
     - 2
     - eCPRI payload size: the bytes after this field, up to the end of the last section
     - 8 and more
   * - 18
     - 2
     - PC_ID, the eAxC ID
     - any
   * - 20
     - 1
     - SEQ_ID sequence number
     - any
   * - 21
     - 1
     - E bit (bit 7) and subsequence ID (bits 6:0)
     - E = 1, subsequence 0
   * - 22
     - 1
     - dataDirection (bit 7), payloadVersion (bits 6:4), filterIndex (bits 3:0)
     - dataDirection 0 (uplink), payloadVersion 1
   * - 23
     - 1
     - frameId
     - any
   * - 24
     - 2
     - subframeId (bits 15:12), slotId (bits 11:6), startSymbolId (bits 5:0)
     - subframeId below 10, slotId below 2^mu, startSymbolId below 14
   * - 26
     - 6 + PRBs
     - Sections, one after another
     - see below

A frame that fails any check of the first 26 bytes, or whose EtherType is not
0xAEFE, is not IQ data: it is dropped whole and counted in ``FRAMES_OTHER``.
Bytes after the eCPRI payload (Ethernet padding) are ignored.

Each section has a 6-byte header followed by its PRBs:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Accepted values
   * - 47:36
     - sectionId
     - any
   * - 35
     - rb
     - 0
   * - 34
     - symInc
     - 0
   * - 33:24
     - startPrbu
     - startPrbu + numPrbu at most 85
   * - 23:16
     - numPrbu
     - 1 to 85
   * - 15:12
     - udCompHdr udIqWidth (0 stands for 16)
     - 8 to 16
   * - 11:8
     - udCompHdr udCompMeth
     - 1 (block floating point)
   * - 7:0
     - reserved
     - any

Each PRB is one udCompParam byte, whose bits 3:0 are the exponent, followed by
24 mantissas of udIqWidth bits (I0, Q0, I1, Q1 up to Q11), packed most
significant bit first with no padding. A PRB therefore takes 1 + 3w bytes for
a width of w bits. Sections follow each other until the eCPRI payload size is
used up. A section whose header breaks a rule above or that runs past the eCPRI
payload size, or a frame that ends before its payload size is used up, makes the
frame malformed: it is handled as a bad frame from that point.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each mantissa is a two's complement number of w bits. Its value is shifted left
by the PRB's exponent and saturated to the 16-bit range -32768 to 32767. RE k
of PRB p gets the RE index n = 12p + k within its stream and symbol, and is
stored as one 32-bit word with I in bits 15:0 and Q in bits 31:16.

Symbol time
-----------

The symbol timing bus enters on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``sym_valid``
     - 1
     - One-cycle strobe at the start of each symbol on air.
   * - ``sym_frame``
     - 8
     - frameId of that symbol.
   * - ``sym_subframe``
     - 4
     - subframeId, 0 to 9.
   * - ``sym_slot``
     - 6
     - slotId, below 2^mu.
   * - ``sym_symbol``
     - 4
     - Symbol within the slot, 0 to 13.

Times are compared as symbol numbers. For a numerology mu (``CONTROL.NUMEROLOGY``)
the symbol number of a frame, subframe, slot and symbol is

    L = ((frame x 10 + subframe) x 2^mu + slot) x 14 + symbol

which counts modulo M = 35,840 x 2^mu. The symbol tag carried with writes,
events, drain requests and reports is L modulo 256, and a symbol's grid slot is
L modulo 2. Both are consistent across the wrap of L, since M is a multiple of 256.

The accepting symbol is the symbol on air less ``CONTROL.WINDOW_DELAY``. Three
core cycles after each ``sym_valid`` the design moves to the new accepting
symbol a; this is the tick. The bus is expected to advance by one symbol per
strobe. A jump is taken as given, and symbols that it skips are neither opened
nor reported. Before the first tick after a core reset no symbol is accepting,
and every packet is dropped as early.

Receive window
~~~~~~~~~~~~~~

A packet for symbol k is on time if k equals the accepting symbol a when the
packet's flow-table lookup is made. It is late if (a - k) modulo M lies from 1
to M/2 - 1, and early otherwise. The lookup is made a few cycles after the
packet's header has left the input FIFO, so a packet whose header arrives within
64 core cycles of a tick may fall on either side of it. An accepted packet is
written in full, even where its REs reach the grid after the next tick.

Early packets are dropped and counted in ``EARLY_PACKETS``. Late packets are
dropped, counted in ``LATE_PACKETS``, and reported on the report stream as late
data with the PRBs of all their sections, whether the frame ends good or bad.
Early and late packets count in neither ``FRAMES_GOOD`` nor ``FRAMES_BAD``.

Flow table and sequence numbers
-------------------------------

Each port has a flow table of ``FLOW_ENTRIES`` entries (16 in this build). An
entry holds an eAxC ID, a stream number (0 to 15), an expected sequence number
and an enable. A packet's PC_ID is looked up among the enabled entries; where
several match, the lowest index wins. A packet with no match is dropped and
counted in ``FLOW_MISSES``.

For a matched packet with sequence number s and expected sequence e, the
difference d = (s - e) modulo 256 decides:

.. list-table::
   :header-rows: 1

   * - d
     - Meaning
     - Outcome
   * - 0
     - in order
     - accepted
   * - 1 to 127
     - d packets lost
     - ``SEQ_ERRORS`` counts one, and the packet is accepted
   * - 128 to 255
     - duplicate or reordered packet
     - dropped and counted in ``SEQ_DROPS``; e is unchanged

The window check follows. When a packet that passed the sequence check ends as
a good frame, e becomes s + 1, whether the packet was on time, early or late. A
bad or malformed frame leaves e unchanged. The update takes one cycle, and a
packet of the same flow looked up right behind it sees the new value, however
close behind it follows.

A register write to an entry counts as made before a packet's lookup if it
takes effect no later than the cycle in which the packet's eAxC ID is compared
with the table. A write after that point leaves the packet's lookup as it was
and cancels the packet's sequence update.

Frame outcome
~~~~~~~~~~~~~

Every PRB of every section of an accepted frame is written to the grid as it
arrives, and each PRB of which at least one RE was written is added to the
frame's PRB mask. PRBs that a truncated or malformed frame never reached stay
out of its mask, so they keep what an earlier packet committed there. Which
complete REs of the PRB in which a truncated or malformed frame stops are
written is left open, and the PRB joins the mask if any of them was written.
After the last beat:

- a good frame commits its mask: the tracker marks those PRBs received, and the
  frame counts in ``FRAMES_GOOD``;
- a frame marked bad by ``tuser``, a malformed frame and a truncated frame
  invalidate their mask: the tracker marks those PRBs not received, whatever
  another packet had set there before, and the frame counts in ``FRAMES_BAD``.

A malformed frame invalidates its mask when the fault is found, and its
remaining beats are discarded.

A frame is truncated when a reset of its port ends it, or when the input FIFO
overflows during it. Its following beats up to the next frame start are
discarded. A frame cut inside its first 26 bytes counts in ``FRAMES_OTHER``,
like any frame that ends there, or not at all if none of its beats had left the
input FIFO. The commit or invalidate reaches the tracker only after every write
of the frame has been granted at its bank.

Grid
----

The grid has 16 banks of 2,048 words of 39 bits: 32 data bits and 7 SEC-DED
check bits. For stream s and RE index n in slot t, the bank is (n + s) modulo 16
and the word address is t x 1024 + s x 64 + floor(n / 16).

Slot life cycle
~~~~~~~~~~~~~~~

Each slot has an owner symbol and a state: open, closed or empty. At the tick
that makes a the accepting symbol:

1. the slot a modulo 2 passes to symbol a and opens, whatever its earlier owner
   had reached; if that owner, a - 2, had not yet closed, it is reported now as
   forced;
2. each port sends a close marker for symbol a - 1 behind the last packet for
   a - 1 that it accepted.

When the close markers of all eight ports for symbol a - 1 have arrived, its
slot closes and its symbol report is sent. A closed slot can be drained until
the next tick, which hands the slot to a + 1. That tick is the drain deadline.

A write whose tag is not the owner of an open slot when its bank's arbiter
picks it is dropped and counted in ``LATE_WRITES``. A write picked in the
cycle of a tick can still land in the slot that the tick passed on; the new
owner has not committed that word, so it is reported lost until the new owner
writes it. Words of a PRB that its symbol did not commit can hold older data. A close marker whose tag is not the owner of an open slot is
ignored; this happens at the first tick after a core reset, for the symbol
before it, and for a symbol that was already reported as forced. A commit or invalidate whose tag is not the owner of an open
slot is dropped, counted in ``LATE_EVENTS``, and reported as late data.

Drain port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``drain_req_valid``, ``drain_req_ready``
     - 1, 1
     - Request handshake. A request is accepted in a cycle where both are high.
   * - ``drain_req_tag``
     - 8
     - Symbol tag.
   * - ``drain_req_stream``
     - 4
     - Stream.
   * - ``drain_req_prb``
     - 7
     - First PRB.
   * - ``drain_req_count``
     - 7
     - Number of PRBs, 1 to 85.
   * - ``drain_valid``
     - 1
     - Beat valid. The L1 engine takes every beat.
   * - ``drain_data``
     - 64
     - Two REs: RE n in bits 31:0 and RE n + 1 in bits 63:32, each with I in the low half.
   * - ``drain_last``
     - 1
     - Last beat of the request.
   * - ``drain_err``
     - 1
     - The request was refused, or this beat was read after the drain deadline.
   * - ``drain_ecc_err``
     - 1
     - One of the two words had an uncorrectable error.

An accepted request returns 6 beats per PRB, one per cycle, starting with RE
12 x ``drain_req_prb``. If the request is accepted at clock edge t, the first
beat is sampled at edge t + 7 at the latest. ``drain_req_ready`` is high when the drain is idle and in
the cycle in which it issues the last read of the current request, so
back-to-back requests stream two REs in every cycle.

A request is refused when its count is 0, when first PRB plus count exceeds
85, or when its tag does not own a closed slot. A refused request gives one
beat with ``drain_err``, ``drain_last`` and zero data, and counts in
``DRAIN_ERRORS``. A beat read after the slot has passed to a later symbol
carries ``drain_err``, so a drain never returns another symbol's data as valid.
A request accepted within 2 cycles of the deadline tick may be refused or have
every beat flagged.

Single-bit errors are corrected and counted in ``ECC_CORRECTED``. Words that
were not written since the clear read as RE value 0 without an error.

Report stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``rpt_valid``
     - 1
     - Beat valid. The L1 engine takes every beat.
   * - ``rpt_kind``
     - 2
     - 0 symbol report, 1 late data, 2 forced symbol report.
   * - ``rpt_tag``
     - 8
     - Symbol tag.
   * - ``rpt_stream``
     - 4
     - Stream.
   * - ``rpt_groups``
     - 22
     - Bit g stands for PRBs 4g to 4g + 3.
   * - ``rpt_last``
     - 1
     - Last beat of a symbol report; always set on late data.

A symbol report has 16 beats, streams 0 to 15 in order, one per cycle. In each
beat, bit g of ``rpt_groups`` is set when group g is lost: some PRB of the
group below ``PRB_COUNT`` is not marked received. Groups wholly at or above
``PRB_COUNT``, and every group of a stream whose ``STREAM_ENABLE`` bit is
clear, read 0. A forced report has the same form.

A late-data beat names the symbol and stream of a late packet, or of a commit
or invalidate that found no open slot, with the groups that its PRBs touch. Late-data beats wait while a symbol report
is sent. Up to 8 wait; beyond that they are dropped and counted in
``REPORTS_DROPPED``.

Registers
---------

The AXI4-Lite slave has 16-bit byte addresses and 32-bit data, on
``cfg_clk_out``. Writes take the whole word, whatever ``s_axil_wstrb`` says. A
read of an address that names no register returns 0, and a write to it is
ignored; both answer OKAY. Address bits 1:0 are ignored. Bits outside the
listed fields read 0 and ignore writes, and a write to an RO register is ignored
and answers OKAY. ``s_axil_awprot`` and ``s_axil_arprot`` are ignored.
The slave serves one transfer at a time. When a write address, write data and
read address are all valid in one cycle, the write is served first.

Addresses below ``0x0100`` are configuration registers on the register clock.
Addresses from ``0x0100`` are core-side registers, reached through a bridge to
the core clock. An access to a core-side register issued while ``core_rst_n``
is low is answered with SLVERR, and so can be one in progress when
``core_rst_n`` falls. One issued after ``core_rst_n`` has risen is held until
the core side is out of reset and then completes normally. An access issued in
the cycle in which ``core_rst_n`` rises, or in the three ``cfg_clk_out`` cycles
before, can get either answer. An access counts as issued in the cycle of its
last handshake, or, if it waits behind another transfer, in the cycle in which
that transfer's response is taken.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x46485258
     - Design identifier.
   * - 0x0004
     - ``VERSION``
     - RO
     - 0x00010000
     - Version.
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0x00000021
     - 1:0 ``NUMEROLOGY`` mu; 6:4 ``WINDOW_DELAY`` in symbols.
   * - 0x000C
     - ``PRB_COUNT``
     - RW
     - 85
     - 6:0 PRBs in use per stream; values above 85 act as 85.
   * - 0x0010
     - ``STREAM_ENABLE``
     - RW
     - 0x0000FFFF
     - 15:0 one bit per stream.
   * - 0x0014
     - ``STATUS``
     - RO
     - 
     - 0 ``CORE_IN_RESET``.
   * - 0x0100
     - ``CORE_STATUS``
     - RO
     - 
     - 0 ``GRID_READY``: the clear has ended.
   * - 0x0104
     - ``LATE_WRITES``
     - RO
     - 0
     - Writes dropped at the grid.
   * - 0x0108
     - ``LATE_EVENTS``
     - RO
     - 0
     - Commits and invalidates dropped at the tracker.
   * - 0x010C
     - ``DRAIN_ERRORS``
     - RO
     - 0
     - Refused drain requests.
   * - 0x0110
     - ``ECC_CORRECTED``
     - RO
     - 0
     - Corrected drain words.
   * - 0x0114
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - Drain words with an uncorrectable error.
   * - 0x0118
     - ``REPORTS_DROPPED``
     - RO
     - 0
     - Late-data beats dropped.
   * - 0x011C
     - ``SYMBOLS_FORCED``
     - RO
     - 0
     - Forced symbol reports.
   * - 0x1000 + 0x400 p
     - partition p
     - 
     - 
     - Partition registers, below.

``CONTROL`` should be changed only while no traffic arrives, and traffic may
resume after the second tick that follows the write. Counters are 32
bits, wrap, and are cleared by the core reset.

Partition registers, at offsets from the partition's base:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``PORT_CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``: the port accepts frames. A disabled port still sends close markers.
   * - 0x004
     - ``PORT_STATUS``
     - RO
     - 
     - 0 ``RX_IN_RESET``.
   * - 0x010
     - ``FRAMES_GOOD``
     - RO
     - 0
     - Frames committed.
   * - 0x014
     - ``FRAMES_BAD``
     - RO
     - 0
     - Frames invalidated: bad, malformed or truncated.
   * - 0x018
     - ``FRAMES_OTHER``
     - RO
     - 0
     - Frames that are not IQ data.
   * - 0x01C
     - ``FLOW_MISSES``
     - RO
     - 0
     - Packets without an enabled flow.
   * - 0x020
     - ``SEQ_ERRORS``
     - RO
     - 0
     - Packets accepted after a sequence gap.
   * - 0x024
     - ``SEQ_DROPS``
     - RO
     - 0
     - Duplicate or reordered packets.
   * - 0x028
     - ``LATE_PACKETS``
     - RO
     - 0
     - Late packets.
   * - 0x02C
     - ``EARLY_PACKETS``
     - RO
     - 0
     - Early packets.
   * - 0x030
     - ``DISCARDS``
     - RO
     - 0
     - Frames discarded whole, while the port is disabled or before the grid
       clear has ended. The beats that the port discards after ``rx_rst_nk``
       rises, up to its first frame start, count once, unless their last beat
       arrives while the port is still in reset.
   * - 0x200 + 8e
     - ``FLOW_ENTRY``
     - RW
     - 0
     - 15:0 ``EAXC_ID``; 19:16 ``STREAM``; 31 ``ENABLE``.
   * - 0x204 + 8e
     - ``FLOW_SEQ``
     - RW
     - 0
     - 7:0 expected sequence number.

Entries at or above ``FLOW_ENTRIES`` read 0 and ignore writes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two partitions write one bank in the same cycle
     - The bank's arbiter grants them in round robin; the other waits in its
       queue. Every write lands once. Writes of one partition to different
       banks may land in any order.
   * - A drain read and a write on one bank
     - The drain read goes first and the write waits.
   * - A register write to a flow-table entry while a packet of that flow is in flight
     - The packet keeps the stream from its lookup. Lookups after the register
       write see the new entry. If the entry was written after the packet's
       lookup, the packet's sequence update is not made, so the value that
       software wrote stands.
   * - A commit and a drain on one slot
     - A drain is refused unless the slot is closed, and commits apply only
       to open slots, so they never meet on one symbol. A commit that finds
       its slot closed or passed on is dropped and reported late.
   * - A commit and an invalidate of one PRB in the same cycle, from two ports
     - The invalidate wins.
   * - Two ports deliver the same stream and PRB for one symbol
     - A stream must be configured on one port only. Where two ports deliver
       the same PRB of one stream in one symbol, the drained data can come from
       either port, from a bad frame too, and the PRB's status follows the
       last commit or invalidate to arrive.
   * - The last close marker and a tick in the same cycle
     - The close applies first, then the tick.
   * - AXI4-Lite read and write in the same cycle
     - The write is served first, the read after the write response.
   * - A drain request near its deadline
     - As in `Drain port`_: refused or flagged, never unflagged data of another symbol.

Partition boundary
------------------

All partition signals on the east edge are on ``core_clk``. In scan shift the
partition's ``core_clk`` and ``rx_clk`` pins carry ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sym_tick``
     - in
     - One-cycle pulse at each tick.
   * - ``sym_current[18:0]``
     - in
     - Accepting symbol number, valid from the first tick.
   * - ``sym_mu[1:0]``
     - in
     - Numerology, static.
   * - ``re_valid``
     - out
     - One grid write in this cycle. Sent only while the partition holds a
       credit of the write's lane, which is ``re_bank[1:0]``.
   * - ``re_bank[3:0]``, ``re_addr[10:0]``, ``re_data[38:0]``, ``re_tag[7:0]``
     - out
     - Bank, word address, codeword and symbol tag of the write.
   * - ``re_credit[3:0]``
     - in
     - Bit l returns one credit of lane l, two cycles after the crossbar has
       granted a write of this partition on that lane. The partition holds 2 credits of each lane
       after reset, 8 in all.
   * - ``re_grid_ready``
     - in
     - The grid clear has ended.
   * - ``ev_valid``
     - out
     - One event in this cycle. Sent only while all 8 credits are home.
   * - ``ev_kind[1:0]``
     - out
     - 0 commit, 1 invalidate, 2 close marker, 3 late data.
   * - ``ev_tag[7:0]``, ``ev_stream[3:0]``, ``ev_mask[87:0]``
     - out
     - Symbol tag, stream and PRB mask (bit p for PRB p) of the event.
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - Register request, one cycle, word address (byte offset divided by 4).
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - One-cycle answer, 2 to 4 cycles after the request, with read data.
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan. Chains 0 to 2 hold ``core_clk`` flops, chain 3 the ``rx_clk`` flops.

The latency from ``re_valid`` at the partition's output register to the word at
the bank's pins is at most 5 core cycles without contention, and a granted
write reaches the SRAM pins in the cycle after its grant.
