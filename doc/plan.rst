Firecrest-FHRX plan
===================

Firecrest-FHRX is the eCPRI fronthaul uplink receiver of the DU baseband
accelerator. Eight port partitions each take the stream of one 10GbE MAC, parse
the O-RAN U-plane frames, check each flow's sequence number and receive window,
and expand block floating point to 16-bit I/Q at one RE per core cycle. The top
writes the REs into a grid of sixteen SRAM banks, tracks which PRBs of each
symbol have arrived, reports late and lost data, and returns REs to the L1
engines through a drain port at two REs per cycle.

The block is built in ASAP7 at a 1.0 GHz core clock. Figures are at SS, 0.63 V,
100 C unless stated. Ports, registers and what is seen at them are specified in
Firecrest-FHRX interface, and this plan does not repeat them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, first estimate
     - Cells, synthesized (SS)
     - Sizing parameter
   * - Port partition
     - ``fhrx_port``
     - ``u_port0`` to ``u_port7`` in ``fhrx``
     - 23,000 each
     - 19,046 each
     - ``FLOW_ENTRIES`` = 16
   * - Top
     - ``fhrx``
     - one
     - 18,000 of its own
     - 46,235 of its own
     - none
   * - Total
     -
     -
     - 8 x 23,000 + 18,000 = 202,000
     - 8 x 19,046 + 46,235 = 198,603
     -

The placed cell counts of both levels, and the planned size that they correct,
are given under `Cell count`_.

The partition is hardened once and placed eight times. The top instantiates it
without a parameter override, so ``FLOW_ENTRIES`` comes from ``fhrx_pkg``.

``FLOW_ENTRIES`` moves the partition's size more than anything else. F1
compares all entries in parallel and F2 selects one, so a deeper table costs
area and a wider F2 mux but no throughput. Any depth from 16 to 64 is
acceptable, and we first planned 32. The first syntheses of the partition
gave these sizes:

.. list-table::
   :header-rows: 1

   * - ``FLOW_ENTRIES``
     - Partition cells
     - Total with the top's 46,235
   * - 16
     - 19,046
     - 198,603
   * - 32
     - 21,556
     - 218,683
   * - 64
     - 27,203
     - 263,859

We build with 16 entries, the depth that brings the total nearest the planned
202,000. The top came out at about 2.5 times its estimate. Its netlist has
14,060 registers and 140 clock gates. The tracker takes about 19,000 cells
without its event input registers, because it keeps one bit per PRB
(2 x 16 x 88 bitmap bits), an event queue per partition and a report copy per
slot. The crossbar takes about 17,200 for its eight partitions' four-lane
queues. The partition is smaller than its estimate, which leaves the
synthesized total close to plan.

The synthesized figures replace the first estimates of cell counts. The cell
areas in the floorplan and budget sections below are still the first
estimates, and the layout runs replace them.

Cell count
----------

The first estimate put the block at about 202,000 cells, 8 x 23,000 in the
partitions and 18,000 at the top (see `Levels`_). The layout of the clean
sign-off run (commit 86a456d) has 274,996 placed standard cells, 8 x 24,964 in
the partitions and 75,284 of the top's own. We therefore correct the planned
size of the block to about 275,000 placed cells, about 25,000 in each
partition and about 75,300 at the top. Of these, about 201,000 come from
synthesis and about 74,000 from the layout. ``FLOW_ENTRIES`` stays at 16, the
setting nearest the estimate, and the design is neither padded nor cut to
meet the old figure. The figures in this section come from the tables below
unless another source is named.

At synthesis the two levels come to 200,764 cells, or 197,511 without buffers
and tie cells, which is close to the estimate but split differently. Each
partition has 19,007 cells without buffers and ties, about 4,000 under its
23,000. The top has 45,455, about 2.5 times its first estimate of 18,000.
Most of it is the tracker (21,144 cells with 6,912 registers), which keeps one
bit per slot, stream and PRB, an event queue per partition and a report copy
per slot, and the crossbar (17,377 cells with 5,219 registers), which holds the
four lane queues of each of the eight partitions.

The estimate made no allowance for the cells that the layout adds. Over the
whole block it adds these:

- 34,896 hold buffers (8 x 3,056 + 10,448),
- 34,538 cells of timing repair (8 x 2,207 + 16,882),
- 4,676 clock tree buffers and delay cells of the skew schedule
  (8 x 434 + 1,204),
- 3,598 port buffers, 814 slew, load and fanout repair buffers and 134 tie
  cells.

It also removes 4,424 synthesized cells (8 x 430 + 984), mostly buffers
ahead of placement, so the block gains 74,232 cells in the layout. The flow
repairs to 170 ps of slew and a fanout of 28, inside sign-off's 200 ps and 32,
and that repair accounts for part of the timing repair cells.

Note that the specification's limits give the top 36,000 cells of its own at
synthesis, twice the first estimate of 18,000, as the partition's 46,000 is
twice its 23,000. This is not a plan figure of its own. Sign-off's size check
allows up to 1.5 times it, 54,000, and the top's 45,455 lie between the two.

Synthesis keeps hierarchical names only on registers, clock gates and macros.
The script counts every other cell with the unit whose registers it feeds. A
cell that feeds registers of several units goes to the nearest of them and is
listed as shared, and a cell that feeds only ports or hard instances goes to
the unit that drives it. SEC-DED has no unit of its own. Its encoder is
counted in ``u_out`` of each partition and its correction in ``u_drain``. The
sixteen bank wrappers hold 40 registers each, and the banks themselves are hard
instances. The layout keeps the names of synthesized cells, also where it swaps
a register for a scan flop or resizes a cell, so each cell that it adds is
classed by its name. Taps, end caps, decaps and fillers are counted from each
level's final DEF and are left out of the placed count, as are the 24 hard
instances. The synthesized netlists under this layout differ a little from the
first syntheses in `Levels`_ (19,046 and 46,235 cells).

The tables below were generated by checks/cell_budget.py (``make cell-budget``)
from the layout of commit 86a456d.

fhrx_port at synthesis
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Other cells
     - Shared
     - Cells
   * - ``u_flow``
     - 1,241
     - 1
     - 3,729
     - 93
     - 4,971
   * - ``u_cdc``
     - 2,559
     - 32
     - 1,580
     - 2
     - 4,171
   * - ``u_unpack``
     - 469
     - 0
     - 2,604
     - 23
     - 3,073
   * - ``u_parse``
     - 514
     - 0
     - 1,798
     - 105
     - 2,312
   * - ``u_out``
     - 460
     - 2
     - 1,408
     - 42
     - 1,870
   * - ``u_regs``
     - 364
     - 0
     - 1,501
     - 19
     - 1,865
   * - ``u_bfp``
     - 174
     - 0
     - 541
     - 34
     - 715
   * - ``fhrx_port`` itself
     - 22
     - 0
     - 1
     - 0
     - 23
   * - ``u_core_reset_sync``
     - 4
     - 0
     - 3
     - 0
     - 7
   * - buffers and tie cells
     - 0
     - 0
     - 333
     - 0
     - 333
   * - total
     - 5,807
     - 35
     - 13,498
     - 318
     - 19,340

Without its buffers (327) and tie cells (6) the level has 19,007 cells at
synthesis. A shared cell feeds registers of more than one unit and is counted
with the unit that it reaches through the fewest cells. The 131 cells that feed
only ports or hard instances are counted with the unit that drives them.

fhrx_port after layout
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Instance names
     - Cells
   * - cells of the synthesized netlist
     - as synthesized
     - 19,340
   * - buffers removed ahead of placement
     - as synthesized
     - -327
   * - tie cells replaced
     - as synthesized
     - -6
   * - other cells removed or rebuilt by repair
     - as synthesized
     - -97
   * - timing repair
     - ``rebuffer*``, ``remap*``, ``split*``, ``clone*``
     - 2,207
   * - hold buffers
     - ``hold*``
     - 3,056
   * - clock tree and scheduled delays
     - ``clkbuf*``, ``clkload*``, ``skew_*``, ``sram_eco_*``
     - 434
   * - port buffers
     - ``input*``, ``output*``, ``port_buffer_*``
     - 339
   * - slew, load and fanout repair
     - ``load_slew*``, ``max_length*``, ``wire*``, ``fanout*``
     - 4
   * - tie cells
     - named after their load
     - 14
   * - placed standard cells
     -
     - 24,964

Not counted as placed cells:

.. list-table::
   :header-rows: 1

   * - Class
     - Kind
     - Cells
   * - taps and end caps
     - physical only
     - 880
   * - decaps
     - physical only
     - 7,716
   * - fillers
     - physical only
     - 58,353

fhrx at synthesis
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Other cells
     - Shared
     - Cells
   * - ``u_tracker``
     - 6,912
     - 68
     - 14,164
     - 153
     - 21,144
   * - ``u_xbar``
     - 5,219
     - 64
     - 12,094
     - 11
     - 17,377
   * - ``u_regs``
     - 743
     - 8
     - 1,616
     - 24
     - 2,367
   * - ``u_bank0`` to ``u_bank15``
     - 640
     - 0
     - 1,296
     - 0
     - 1,936
   * - ``u_drain``
     - 269
     - 0
     - 1,465
     - 9
     - 1,734
   * - ``u_sym``
     - 264
     - 0
     - 588
     - 7
     - 852
   * - ``u_clocks``
     - 13
     - 0
     - 32
     - 0
     - 45
   * - buffers and tie cells
     - 0
     - 0
     - 589
     - 0
     - 589
   * - total
     - 14,060
     - 140
     - 31,844
     - 204
     - 46,044

Without its buffers (583) and tie cells (6) the level has 45,455 cells at
synthesis. A shared cell feeds registers of more than one unit and is counted
with the unit that it reaches through the fewest cells. The 912 cells that feed
only ports or hard instances are counted with the unit that drives them.

Hard instances, not counted: 16 ``fakeram7_2048x39``, 8 ``fhrx_port``.

fhrx after layout
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Instance names
     - Cells
   * - cells of the synthesized netlist
     - as synthesized
     - 46,044
   * - buffers removed ahead of placement
     - as synthesized
     - -583
   * - tie cells replaced
     - as synthesized
     - -6
   * - other cells removed or rebuilt by repair
     - as synthesized
     - -395
   * - timing repair
     - ``rebuffer*``, ``remap*``, ``split*``, ``clone*``
     - 16,882
   * - hold buffers
     - ``hold*``
     - 10,448
   * - clock tree and scheduled delays
     - ``clkbuf*``, ``clkload*``, ``skew_*``, ``sram_eco_*``
     - 1,204
   * - port buffers
     - ``input*``, ``output*``, ``port_buffer_*``
     - 886
   * - slew, load and fanout repair
     - ``load_slew*``, ``max_length*``, ``wire*``, ``fanout*``
     - 782
   * - tie cells
     - named after their load
     - 22
   * - placed standard cells
     -
     - 75,284

Not counted as placed cells:

.. list-table::
   :header-rows: 1

   * - Class
     - Kind
     - Cells
   * - ``fakeram7_2048x39``
     - hard instance
     - 16
   * - ``fhrx_port``
     - hard instance
     - 8
   * - taps and end caps
     - physical only
     - 28,045
   * - decaps
     - physical only
     - 93,889
   * - fillers
     - physical only
     - 3,392,166

Both levels
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Synthesized cells each
     - Without buffers and ties
     - Placed cells each
     - Placed cells in all
   * - ``fhrx_port``
     - 8
     - 19,340
     - 19,007
     - 24,964
     - 199,712
   * - ``fhrx``, own cells
     - 1
     - 46,044
     - 45,455
     - 75,284
     - 75,284
   * - total
     -
     - 200,764
     - 197,511
     -
     - 274,996

The totals count each partition instance with its own cells, and count no hard
instance.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Setup uncertainty (3%)
     - Hold uncertainty
   * - ``core_clk``
     - port ``core_clk``
     - 1.000 ns
     - func
     - 30 ps
     - 10 ps
   * - ``cfg_clk``
     - divide-by-2 of ``core_clk`` in ``fhrx_clocks``
     - 2.000 ns
     - func
     - 60 ps
     - 10 ps
   * - ``cfg_clk_out``
     - ``cfg_clk`` forwarded to the output port
     - 2.000 ns
     - func
     - 60 ps
     - 10 ps
   * - ``rx_clk0`` to ``rx_clk7``
     - ports, ``rx_clk`` on the partition
     - 6.400 ns
     - func
     - 192 ps
     - 10 ps
   * - ``scan_clk``
     - port ``scan_clk``
     - 5.000 ns
     - shift
     - 150 ps
     - 10 ps

Both modes are closed on one layout. In func, ``scan_mode`` and ``scan_en`` are
0. In shift, both are 1 and ``scan_clk`` clocks all domains. ``scan_mode`` is
held constant in the constraints of each mode. ``scan_en`` is held at 0 in func
and stays a timed input in shift, so that the capture cycles between shifts are
covered as well.

A test clock mux (``fhrx_clock_mux``) stands at the root of each domain at the
top: one for ``core_clk`` ahead of the divider, one for ``cfg_clk`` behind the
divider, and one for each ``rx_clk`` ahead of its partition, ten in all. A
partition therefore sees ``scan_clk`` on its ``core_clk`` and ``rx_clk`` pins in
shift mode. It has no divider and no ``cfg_clk`` of its own.

The divider is a single flop on ``core_clk``. Its phase is fixed by its reset,
so ``cfg_clk`` is synchronous to ``core_clk`` and the paths between them are
timed as ordinary 2:1 paths. In the worst alignment both directions get one core
period for setup, and hold is checked on the shared edge. ``cfg_clk_out`` is
driven from the ``cfg_clk`` tree at about the insertion delay of the register
flops, and the AXI4-Lite ports are timed against it, so the master outside runs
on the clock we give it.

The eight ``rx_clk`` domains are asynchronous to each other and to everything
else. They meet ``core_clk`` only in each partition's input FIFO.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Synchronized in
   * - ``core_rst_n``
     - ``core_clk``
     - the top and each partition
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - the top
   * - ``rx_rst_n0`` to ``rx_rst_n7``
     - ``rx_clk`` of that port
     - its partition

Each synchronizer (``fhrx_reset_sync``) has two stages with an asynchronous
clear, followed by two plain flops. Only the plain flops drive the domain's
resets, and all other flops of the domain use a synchronous reset, because
the ASAP7 scan flops have no asynchronous reset. An assertion therefore reaches
all flops of a domain on one clock edge, just like a release, and both are
timed paths. Without the plain flops an assertion could reach two ends of a 2:1
register path on different edges and make a false register write. A partition
synchronizes its ``core_rst_n`` and ``rx_rst_n`` itself, and the top passes
them through from its ports.

``cfg_clk`` stops while ``core_rst_n`` and ``cfg_rst_n`` are both asserted
(below), so the register side's synchronizer clears its plain flops with the
reset as well (``CLEAR_OUTPUT``). The slave and the bridge's core half are then
in reset from the fall of ``cfg_rst_n``, whether ``cfg_clk`` runs or not, and a
write that the slave held at power-up never starts. The assertion no longer
reaches the register side on a timed edge, but the core half reads the same
signal on ``core_clk``, whose edges include every ``cfg_clk`` edge, so it is in
reset no later than the slave and follows the request toggle from then on.

The divider's synchronous reset is asserted only while ``core_rst_n`` and
``cfg_rst_n`` are both asserted, each synchronized into ``core_clk``. A reset of
either domain alone therefore leaves ``cfg_clk`` and ``cfg_clk_out`` running. A
core-in-reset flag is synchronized into ``cfg_clk`` by a reset synchronizer of
the bridge, with plain output flops because the bridge reads it as data, and
the bridge uses it to answer core-side accesses with SLVERR.

A reset of either side of a port's input FIFO resets both pointers. Each side's
reset is synchronized into the other domain and held there until both sides are
in reset. After a core reset the top writes the zero codeword to all addresses of
the sixteen banks in parallel, which takes 2,048 cycles. ``re_grid_ready`` then
rises at all partitions, and the drain and the crossbar take no transfer before
it.

Partition pipeline
------------------

Each partition is a straight pipeline from the MAC to its grid writes and
tracker events. The symbol time (``sym_tick``, ``sym_current`` and ``sym_mu``)
is registered at the partition's ports before any arithmetic, because the
receive-window sums behind it do not fit in the 0.42 ns that the boundary
budget leaves inside the partition. The first placement missed by 39.2 ps on
those paths. The partition's tick is therefore one cycle behind the
tracker's, which the receive window absorbs.

#. ``port_cdc`` registers the MAC beats on ``rx_clk`` and writes them, with
   keep, last and user, into an asynchronous FIFO with Gray-coded pointers that
   is read on ``core_clk``.
#. ``port_parse`` checks the Ethernet header with an optional VLAN tag, the
   eCPRI common header and the O-RAN application and section headers. It sends
   header, section, payload and frame-end records to ``port_flow``, and drops
   and counts frames that are not IQ data.
#. ``port_flow`` holds the flow table, checks sequence and receive window, and
   turns accepted frames into a token stream for ``port_unpack``.
#. ``port_unpack`` is the bit gearbox from bytes to one RE (two mantissas of 8
   to 16 bits) per cycle, taking the exponent byte at the start of each PRB. It
   is the hardest unit and is written first.
#. ``port_bfp`` shifts each mantissa by its PRB's exponent and saturates it to
   16 bits.
#. ``port_out`` maps each RE to bank and address, adds the SEC-DED check bits
   (32 data and 7 check bits), holds the output register toward the crossbar,
   builds each frame's PRB mask from the PRBs it writes and sends the events.
#. ``port_regs`` holds the counters and answers the register bus on
   ``core_clk``.

Flow-table pipeline
~~~~~~~~~~~~~~~~~~~

``port_flow`` receives from ``port_parse``, in frame order, one header record
per frame (eAxC ID, sequence number, E bit and subsequence, frame, subframe,
slot and symbol), the section records (startPrbu, numPrbu, width), the payload,
and a frame-end record with the frame's status (good, or bad, malformed or
truncated). The records move through F0, F1 and F2 and are decided as they
pass into F3, a token register of two entries that feeds ``port_unpack``.
F0 to F2 move together under one enable, and they hold while both F3 entries
are full. Because the hold comes from F3's registered fill level,
``tok_ready`` reaches only the read side of F3.

- F0 registers the records.
- F1 compares the eAxC ID with the key of each enabled entry and registers the
  hit vector.
- F2 selects the lowest hit, reads that entry's stream and expected sequence,
  and registers them. When the update U below writes the same entry in the
  same cycle, F2 takes U's new value instead of the table's. This is the
  bypass.
- The F3 decision is made from the F2 registers as the header moves on. The
  sequence difference d = (seq - expected) mod 256 is 0 for a frame in order,
  1 to 127 for a gap (counted, and the frame accepted) and 128 to 255 for a
  frame that is dropped. The frame's symbol k is then compared with the
  accepting symbol a. The frame is on time if k = a, late if (a - k) mod M lies
  from 1 to M/2 - 1, and early otherwise. The frame's record (entry index,
  seq, whether it passed the sequence check, and on time, late or early) is
  kept until its end record has passed the decision.

U, the expected-sequence update, is made in the cycle in which a good frame's
end record passes the decision, if that frame passed the sequence check (d
from 0 to 127). It writes expected[index] = seq + 1 as a registered write.
The header right behind the end record is then in F1, and its F2 read in the
same cycle takes U's value through the bypass. Headers further back read the
table after U. For example, two frames of flow 0 with sequence number 0, the
second header one cycle behind the first frame's end, give the second frame
d = 255, so it is dropped as a duplicate.

A register write to an entry's key, stream, enable or ``FLOW_SEQ`` changes the
table at the next edge. A ``FLOW_ENTRY`` write also recomputes that entry's hit
bit for the header held in F1, so the hit vector always agrees with the table
at the F2 read. A write made in the cycle of the compare or earlier is seen by
the lookup, and a write from the F2 read on is not. When a register write
and U hit the same entry in one cycle, the register write wins. Each frame
carries a written-by-software flag from its F2 read to its U. The flag is set
when a register write hits the frame's entry index in the cycle of the F2 read
or later, and a frame with the flag set makes no U.

Besides the bypass into F2 and the hit refresh in F1, the pipeline holds one
cycle whenever a close token is inserted (see `Token stream`_) and has no
other stall. The flow-table model in Firecrest-FHRX reference models follows
the same stages, and its two findings led to the update timing and the hit
refresh.

Token stream
~~~~~~~~~~~~

``port_flow`` hands accepted frames to ``port_unpack`` as tokens, one per cycle
under ``tok_valid`` and ``tok_ready``, in frame order. The kinds are those of
``token_kind_t`` in ``fhrx_pkg``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Used by
     - Meaning
   * - ``tok_kind``
     - 3
     - all
     - ``TOK_SECTION``, ``TOK_DATA``, ``TOK_END`` or ``TOK_CLOSE``
   * - ``tok_data``
     - 64
     - ``TOK_DATA``
     - payload bytes, the first byte in bits 7:0
   * - ``tok_bytes``
     - 4
     - ``TOK_DATA``
     - valid bytes, 1 to 8, always the low ones
   * - ``tok_stream``
     - 4
     - ``TOK_SECTION``
     - the frame's stream
   * - ``tok_tag``
     - 8
     - ``TOK_SECTION``, ``TOK_END``, ``TOK_CLOSE``
     - the frame's symbol tag, or the tag to close
   * - ``tok_prb_first``, ``tok_prb_count``, ``tok_width``
     - 7, 7, 5
     - ``TOK_SECTION``
     - startPrbu, numPrbu (1 to 85) and mantissa width (8 to 16)
   * - ``tok_late``
     - 1
     - ``TOK_SECTION``, ``TOK_END``
     - the frame is late
   * - ``tok_good``
     - 1
     - ``TOK_END``
     - 1 for a good frame (commit), 0 for bad, malformed or truncated (invalidate)

Only frames that pass the flow lookup and the sequence check and are on time or
late produce tokens. Early, dropped, unknown-flow and non-IQ frames produce none,
and neither does an on-time frame that ends bad or malformed before its first
section. An on-time
frame gives a ``TOK_SECTION``, then the section's numPrbu x (1 + 3w) bytes as
``TOK_DATA``, then the next section in the same way, and finally ``TOK_END``.
A truncated or malformed frame can stop in the middle of a section. Its
``TOK_END`` (with ``tok_good`` = 0) then follows at once. ``port_unpack`` writes
the complete groups of four REs (w bytes each) of the PRB in which the frame
stops and drops an incomplete group. A late frame gives its ``TOK_SECTION``
tokens and its ``TOK_END``, all with ``tok_late`` set, and no data, whether it
ends good or bad.

At the tick that makes a the accepting symbol, ``port_flow`` inserts
``TOK_CLOSE`` for a - 1. It goes behind all tokens of frames that F3 decided
for a - 1 and ahead of the tokens of frames decided after the tick, so it waits
while an accepted frame is still passing F3. Every frame ends within the time
given in Firecrest-FHRX interface, section MAC receive streams. That is at least
930 cycles less than a symbol (see `Slot life cycle`_), and a full input FIFO
drains in about 120 cycles (32 beats at 2.08 bytes per cycle), so at most one
tick falls inside a frame and at most one close token waits behind it. The
close queue holds two and drops a third. A frame that spanned two ticks would
also hold back the close token of the next symbol, whose report would then come
late or be forced.

Writes, events and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

``port_out`` builds each frame's 88-bit PRB mask from the PRBs it writes. A PRB
is added to the mask in the cycle after its first RE is sent, so a frame that
is truncated or malformed part way leaves out the PRBs it never reached, and
those keep what an earlier packet committed there. A late frame writes no data
and takes the ranges of its ``TOK_SECTION`` tokens instead. At ``TOK_END`` the
partition sends one event with the tag and stream that ``TOK_END`` carries: ``EV_LATE`` for a
late frame, ``EV_COMMIT`` for a good one and ``EV_INVALIDATE`` otherwise.
``TOK_CLOSE`` becomes ``EV_CLOSE`` with the tag, stream 0 and an empty mask.
Because the mask is committed or invalidated only at ``TOK_END``, after all the
frame's sections, a bad frame with several sections leaves none of them marked
received.

Write credits are kept per lane, where the lane of a write is ``re_bank[1:0]``.
A partition holds ``LANE_CREDITS`` = 2 credits of each lane, ``RE_CREDITS`` = 8
in all, one for each entry of its lane queues at the crossbar. It sends a write
only while it holds a credit of the write's lane, and the crossbar returns the
credit on ``re_credit`` once the write has left its queue for the SRAM pins.
An event waits until all eight credits are home, so all earlier writes of the
partition have been granted before the tracker sees the event. This keeps
commits and close markers behind their data.

Counting the cycle in which the partition takes a credit as 0, the write is in
the output register in cycle 1 and at the SRAM pins in cycle 4 (see
`Latency`_). The crossbar registers the credit in cycle 5, and the partition
can spend it again in cycle 6, so the round trip is 6 cycles. One stream's REs
rotate over the sixteen banks, so consecutive writes take the four lanes in
turn and each lane sees one write every 4 cycles. A lane then needs 6 / 4 = 1.5
credits to keep one write per cycle going without contention, and its 2 credits
leave 2 cycles for a short wait at a busy bank. Without contention an event
waits at most 6 cycles behind the frame's last write. The smallest frame, one
PRB of 8-bit mantissas padded to the Ethernet minimum, takes about 67 core
cycles on the wire at 10 Gb/s, against about 12 + 6 = 18 cycles for its writes
and the wait.

Frame start and overflow
~~~~~~~~~~~~~~~~~~~~~~~~

While ``re_grid_ready`` is low, a partition discards MAC beats, and after it
rises the partition takes nothing before the first frame start. After a reset
of its MAC side, ``port_cdc`` cannot tell whether the MAC is still in a frame,
so it takes the beat after the first ``tlast`` as the first frame start. It
writes one marker for the beats it skipped into the FIFO at that ``tlast``
(an entry of zero bytes with last set, which no MAC beat has), and the core
side counts a marker at a frame start in ``DISCARDS``. The input FIFO
is written at the MAC rate of 1.25 bytes per core cycle. At one RE per cycle the
partition reads at least 2.08 bytes per cycle (8-bit mantissas, 25 bytes per 12
REs), so the FIFO fills only while the crossbar withholds credits. When it
overflows, the frame in flight ends as truncated, which gives ``TOK_END`` with
``tok_good`` = 0 and an invalidate of the PRBs it wrote, and beats are
discarded up to the next frame start.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``fhrx_clocks``
     - Divider, the ten test clock muxes, the reset synchronizers of the top and
       the ``cfg_clk_out`` driver.
   * - ``fhrx_regs``
     - AXI4-Lite slave and configuration registers on ``cfg_clk``, the bridge
       to the ``core_clk`` register bus of the partitions and the core-side
       registers, and one answer register per partition.
   * - ``fhrx_sym``
     - Capture of the symbol timing bus, the symbol number and the tick.
   * - ``grid_xbar``
     - Four lane queues per partition, one arbiter per bank (the drain first,
       then round robin over the partitions), the bank pin registers and the
       credit return.
   * - ``grid_bank`` x 16
     - Wrapper of ``fakeram7_2048x39`` with the read register beside its pins.
   * - ``fhrx_drain``
     - Request check, two reads per cycle, SEC-DED correction and the drain
       output register.
   * - ``fhrx_tracker``
     - Event input registers and queues, slot owners and states, per-PRB
       bitmaps, close markers, the report copies and the report stream.

Each partition's writes enter one of four lane queues at the crossbar, chosen
by ``re_bank[1:0]``, and each lane queue is a FIFO of two entries. The head of
lane l asks the arbiter of its bank (bank 4g + l, where g is ``re_bank[3:2]``)
directly, so the crossbar never selects among a partition's entries. A write
leaves its queue when its word goes to the SRAM pins. The lanes retire
independently, so a partition keeps one write per cycle going while its banks
are free. The 64 queue entries (8 partitions x 4 lanes x 2) load through clock
gates, since they change only on a fill or a shift. The arbiter registers its
grant, and the next cycle loads the bank registers that drive the SRAM pins. A
drain read takes the pins in the cycle it arrives, and a write granted in the
cycle before keeps its grant and goes one cycle later.

A write whose tag does not own an open slot is dropped at the pins and counted
in ``LATE_WRITES``. The check uses the slot state of the cycle in which the
arbiter picks the write, so a tick in that cycle or the next is seen only after
the write has passed. A write of a forced symbol k can then land in the slot
that k + 2 has just taken. This is harmless, because the slot still holds the
words of k, and k + 2 writes a word long before it can commit that PRB.

``fhrx_sym`` takes three cycles from ``sym_valid`` to the tick. The last of
its three registers is a copy in the spine beside each partition and beside
the tracker, so the tick arrives at all of them in the same cycle. Each
partition registers it once more at its ports, as described under
`Partition pipeline`_.

The tracker holds one bit per slot, stream and PRB (2 x 16 x 88 = 2,816 flops)
and reports them as 22 groups of 4 PRBs. Each partition's events pass one
input register at the top's edge, placed in the spine level with the
partition, and wait in a queue of two entries. The tracker applies them in the
order of their arrival cycles, one event per slot per cycle, so two per cycle
in all. The partitions whose events arrived in one cycle form a batch, which is
finished before the next one starts, and within a batch the commits are
applied before the invalidates. An invalidate therefore wins over a commit of
the same PRB that arrived in the same cycle, and across arrival cycles the
later event stands. Commits set bits and invalidates clear them.

Writes and events carry their symbol tags, and the top keeps each slot's owner
and state. A commit or invalidate whose tag does not own an open slot is
dropped, counted in ``LATE_EVENTS`` and reported as late data. A close marker
counts only when its tag owns an open slot, and other markers are ignored.
These are the markers for the symbol before the first tick after a core reset,
and those for a symbol that was already reported as forced. A late event is
reported as late data whenever it arrives, whatever state its slot is in. When
a slot closes or is forced, its bitmap is reduced at once into a copy of the
slot's lost-group map (a group of an enabled stream is lost when one of its
PRBs below ``PRB_COUNT`` is not received), and the 16 beats of the report are
shifted out of that copy.

Two queue entries per partition are enough because a partition sends at most
one event per frame and one close marker per tick. At most a frame's event and
the close marker behind it arrive close together. A frame lasts less than a
symbol (see `Token stream`_), so it ends well before the second tick after its
lookup, and the next close marker comes long after its event. Even when all
eight partitions send both to one slot at once, the tracker applies the 16
events in 16 cycles, and the next frame's event comes at least a frame later,
about 67 cycles on the wire for the smallest frame. After the input FIFO has
filled, frames leave it faster than the wire delivers them, but a frame with
data still takes at least 12 cycles to write. The assertion ``queue_overflow``
in ``fhrx_tracker`` fails on an event that arrives at a full queue, and
``order_overflow`` does the same for the list of up to 16 waiting batches, so
every bench run checks this argument.

The register bridge takes each partition's answer from a register placed in
the spine level with the partition. The bridge waits for an answer however
long it takes, so the extra cycle changes nothing at the AXI4-Lite ports.

The simulation model of the bank replaces the word on a write. The kit's model
ORs the new data into the old word and is not used.

Grid
----

Two symbol slots of 16 streams at 85 PRBs need 2 x 16 x 85 x 12 = 32,640 words,
and the sixteen banks of 2,048 words hold 32,768. For stream s and RE index
n = 12 x PRB + RE, the bank is (n + s) mod 16 and the address is {slot, stream,
n[9:4]}, which is slot x 1024 + s x 64 + floor(n / 16). For example, RE 5 of PRB
10 of stream 3 in slot 1 has n = 125, so it lies in bank (125 + 3) mod 16 = 0 at
address 1024 + 192 + 7 = 1223. The two REs of a drain beat (n even and n + 1)
always lie in different banks, and one stream's writes rotate over all sixteen.

A 10 Gb/s port delivers 1.25 bytes per core cycle. With 8-bit mantissas a PRB is
25 bytes for 12 REs, so one port carries at most 1.25 x 12 / 25 = 0.6 RE per
cycle. Eight ports give 4.8 writes per cycle, and the drain adds 2 reads, so the
sixteen banks see 6.8 accesses per cycle, which is 43% of their capacity.

Slot life cycle
~~~~~~~~~~~~~~~

A symbol's slot is its symbol number mod 2. At the tick that makes a the
accepting symbol, slot a mod 2 passes to a and opens. That slot last belonged to
a - 2, which is reported as forced if it had not closed yet. At the same tick
each partition sends its close marker for a - 1 behind the last frame that it
accepted for a - 1. When the tracker has seen all eight close markers for a - 1,
the slot of a - 1 closes and its symbol report goes out. The slot can then be
drained until the next tick, which passes it to a + 1. That tick is the drain
deadline. The drain checks the slot's owner on every beat, so a beat read after
the deadline is flagged and never returns another symbol's data as valid.

For the L1 schedule this means that symbol k can be drained from its symbol
report, shortly after the tick to k + 1, until the tick to k + 2. The report
waits for the last frame accepted for k, which can still be arriving on the
wire for as long as a frame may last (Firecrest-FHRX interface, section MAC
receive streams). A full symbol of 16 streams at 85 PRBs drains in
16 x 85 x 6 = 8,160 cycles at two REs per cycle.

.. list-table::
   :header-rows: 1

   * - Numerology
     - Symbol time (1 ms / (14 x 2^mu))
     - Window after the longest frame
     - Full drain fits
   * - 0
     - 71,400 cycles
     - 63,400 cycles
     - yes
   * - 1
     - 35,700 cycles
     - 27,700 cycles
     - yes
   * - 2
     - 17,900 cycles
     - 9,900 cycles
     - yes
   * - 3
     - 8,930 cycles
     - 930 cycles
     - no

At mu = 3 a full drain fits only if the last frame of each symbol ends within
about 770 cycles of the tick, which is a frame of about 960 bytes. Otherwise the
L1 must drain fewer PRBs per symbol. The deadline itself is stated in
Firecrest-FHRX interface, section Slot life cycle.

Latency
-------

Both budgets are in core cycles without contention. A write that the
partition's output register presents to the crossbar in cycle 1 is at the SRAM
pins 3 cycles later, in cycle 4, which leaves one cycle of the budget spare.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Partition output to bank write (budget 5)
   * - 1
     - partition output register
   * - 2
     - lane queue entry in the spine
   * - 3
     - grant register in the bank pair's channel
   * - 4
     - bank pin registers, the SRAM writes at the end of the cycle

For the drain, a request accepted at clock edge t gives its first beat at edge
t + 7, when the L1 engine samples it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Accepted drain request to first RE (budget 7)
   * - t + 1
     - request check and first read, read select register in the drain
   * - t + 2
     - bank pin registers
   * - t + 3
     - SRAM read
   * - t + 4
     - read register beside the bank
   * - t + 5
     - steering register in the drain
   * - t + 6
     - SEC-DED correction and output register
   * - t + 7
     - first beat sampled by the L1 engine

Bank grant to SRAM pins, the bitmap update and the expected-sequence update take
one cycle each. The crossbar asserts the write latency for every uncontended
write, and the drain asserts its first beat at t + 7.

Timing budgets
--------------

Setup uncertainty is 3% of each period and hold uncertainty 10 ps, as in the
clock table. Timing uses 5% OCV at SS and FF. The bank has only a typical view,
so its timing arcs are derated by a further 10% at both corners, and
figures that rest on them are estimates.

I/O delays are counted from the mean clock arrival at the port registers. Our
side of each path is the period less the uncertainty and the outside delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Our side
   * - ``mac<k>_*``
     - ``rx_clk<k>``
     - 2.6 ns (input)
     - 6.4 - 0.192 - 2.6 = 3.608 ns
   * - ``sym_*``
     - ``core_clk``
     - 0.55 ns (input)
     - 1.0 - 0.03 - 0.55 = 0.42 ns
   * - ``drain_*``, ``rpt_*``
     - ``core_clk``
     - 0.45 ns
     - 1.0 - 0.03 - 0.45 = 0.52 ns
   * - ``s_axil_*``
     - ``cfg_clk_out``
     - 1.0 ns
     - 2.0 - 0.06 - 1.0 = 0.94 ns
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` (shift)
     - 2.0 ns, our choice since the targets set none
     - 5.0 - 0.15 - 2.0 = 2.85 ns

Minimum delays are 0 on all ports. The drain and report outputs come straight
from registers at the east edge, and the symbol timing inputs go straight into
registers at the south edge.

Partition ports
~~~~~~~~~~~~~~~

A path from a partition flop to a top flop, or back, has one core period less
the 30 ps uncertainty, 0.97 ns. The partition keeps 45% of the period for its
side and the top 55%. The partition's east-side outputs therefore get an output
delay of 0.55 ns and its east-side inputs an input delay of 0.55 ns, which
leaves 1.0 - 0.03 - 0.55 = 0.42 ns inside the partition. Both delays are counted
from the mean arrival of ``core_clk`` at the partition's flops. That arrival is
the 595 ps of the whole hierarchy, the same as at the top's flops, so the
partition's insertion delay neither adds to its budget nor takes from it.

The split follows the wire on each side. Both ends of a boundary path are
registers. On the top's side the wire crosses the 12 µm channel and up to 40 µm
of the crossbar spine, and runs up to about 30 µm along the spine to the queue's
flops, about 80 µm in all. On the partition's side a path runs from a register
near the east edge to its pin, with the pins spread over the 57 µm edge, up to
about 60 µm (estimates). The top's share of the wire is 80 / (80 + 60) = 57%, so
the top gets the larger part. Flat timing across the hierarchy checks the sum,
0.42 + 0.55 + 0.03 = 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Delay
     - Partition side
   * - east side (``re_*``, ``ev_*``, ``cfg_*``, ``sym_*``)
     - ``core_clk``
     - 0.55 ns
     - 0.42 ns
   * - ``mac_*``
     - ``rx_clk``
     - 2.7 ns (input), the top's 2.6 ns and 0.1 ns for its short west wire
     - 6.4 - 0.192 - 2.7 = 3.508 ns
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` (shift)
     - 2.0 ns, as at the top
     - 5.0 - 0.15 - 2.0 = 2.85 ns

Every east-side path ends at a register on both sides. In the partition the
symbol time goes straight into its port registers, and at the top each
partition's events and register answers go straight into registers in the
spine level with it.

Timing exceptions
~~~~~~~~~~~~~~~~~

The reset ports reach only the asynchronously cleared stages of the reset
synchronizers. Their release is resynchronized, so those paths are bounded to
one period of the domain's clock and are not checked for hold. Paths between
an ``rx_clk`` domain and ``core_clk`` are bounded to one core period on the data
path alone and are not checked for hold either. This keeps the bits of a Gray
pointer, and the FIFO data read on ``core_clk``, within one sampling cycle of
each other. The other crossings go through ``fhrx_sync``. No other exception
is planned.

Floorplan
---------

The sizes in this section are the first estimates, from which the floorplan
was laid out. The layout runs replace them with their measured figures
(placed: see the README's status table).

A partition of about 3,700 µm² of cells at 58% utilization needs
3,700 / 0.58 = 6,380 µm². Twice as wide as tall, its height h follows from
2h² = 6,380, so h = 56.5 µm. On the 0.27 µm row pitch we take 210 rows, which
gives 113.0 x 56.7 µm. The eight partitions stand in one column on the west side,
port 0 at the north. No signal runs between neighbours, so the channels between
them carry only the supply and are about 5 µm wide, well within the 12 µm limit.
The stack is 8 x 56.7 + 7 x 5 = 489 µm, about 490 µm, and the top is as tall.

.. list-table::
   :header-rows: 1

   * - From west to east
     - Width (estimate)
   * - margin to the west pins
     - 5 µm
   * - partition column
     - 113 µm
   * - channel
     - 12 µm
   * - crossbar spine with the lane queues of the eight partitions
     - 40 µm
   * - channel
     - 12 µm
   * - four bank pair columns of 2 x 20.33 + 16 µm, and three 12 µm channels
       between them
     - 4 x 56.66 + 36 = 263 µm
   * - channel
     - 12 µm
   * - drain, tracker and reports along the east edge
     - 48 µm
   * - margin to the east pins
     - 5 µm
   * - top
     - about 510 µm

The first estimate of the top is therefore about 510 x 490 µm, which the layout
runs replace.

East of the stack runs the crossbar spine. Each partition's lane queues lie
level with it, together with the top's other partition-facing registers (the
tracker's event input register, the bridge's answer register, the credit
registers and the copies of the symbol time), so that boundary paths are short
hops across the channel.

The sixteen banks (20.33 x 166.6 µm, pins on one long side on M4) stand upright
in two rows of eight and take 2 x 166.6 = 333 µm of the height. They form
mirrored pairs. The west bank of a pair is flipped about its vertical axis, so
the pins of both banks face the 16 µm channel between them. That channel holds
the pair's arbiters, pin registers, write muxes and read registers. Banks 2j
and 2j + 1 form pair j. Pairs 0 to 3 lie in the north row and 4 to 7 in the
south row, west to east. The remaining 157 µm of height forms three bands of
about 52 µm. The north band holds ``fhrx_regs``, and the ``cfg_clk`` tree drives
``cfg_clk_out`` to its pin there. The south band holds ``fhrx_sym`` and
``fhrx_clocks`` beside the clock pins. The band between the rows holds repeaters
for the east-west buses, because the banks block M1 to M4.

The drain, the tracker and the report logic lie along the east edge. The write
buses run east from the spine over the banks on M5 to M7, and the read data runs
east to the drain in the same way.

.. list-table::
   :header-rows: 1

   * - Side
     - Top pins
     - Partition pins
   * - west
     - ``mac<k>_*``, ``rx_clk<k>``, ``rx_rst_n<k>``, each group level with
       partition k
     - ``mac_*``, ``rx_clk``, ``rx_rst_n``
   * - east
     - ``drain_*``, ``rpt_*``
     - everything else
   * - north
     - ``s_axil_*``, ``cfg_clk_out``, ``cfg_rst_n``
     - none
   * - south
     - ``sym_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - none

A partition's east edge carries 280 pins (69 inputs and 199 outputs on
``core_clk``, and 12 clock, reset and scan pins). At a pin pitch of 0.192 µm
(four M4 tracks or three M6 tracks) one layer offers 56.7 / 0.192 = 295 sites,
so with pins on M4 and M6 half the edge stays free. The top's west edge carries
77 pins per partition, 616 in all.

Partitions route their signals and their supply grid on M1 to M6. The top routes
signals on M1 to M7 and adds supply straps on M7 to M9. The supply enters from
the chip's bump array over the block, and the bump sites are the sources of the
IR drop analysis. At the top the M9 straps are the supply pins, one pair every
10.8 µm, over M8 straps at the same pitch, and the M5 straps stand 5.4 µm
apart, so that a rail in the channels between the banks of a pair, where
the strap nearest a bank falls in its halo and is cut, runs at most about
5.4 µm to a strap. The partition's grid is reached from the top's M7 straps, and
the banks' M4 supply rails from M5 and M6 straps over the banks.

Power, IR drop and Vt
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - static IR drop per rail
     - 2% of 0.63 V = 12.6 mV
   * - partition share
     - 0.5% = 3.15 mV
   * - top share
     - 1.5% = 9.45 mV
   * - each grid bank
     - 2.5 mW, 4.0 mA at 0.63 V, 40 mW and 63 mA for sixteen
   * - SLVT cells
     - at most 28% of the cells at each level
   * - flops and clock buffers
     - LVT

The drops of the two levels add, so each level is checked against its share.
The power of the standard cells comes from the activity of the sustained
workload run. Logic is LVT with SLVT on the critical paths only.

Clock trees and skew schedule
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Skew
   * - ``core_clk``
     - 595 ps from the top's pin to the flops of both levels
     - 100 ps at unscheduled flops
   * - ``core_clk`` inside a partition
     - about 250 ps (estimate), so the top feeds each partition pin at about
       345 ps
     - within the 100 ps
   * - ``cfg_clk``
     - 420 ps from the divider output
     - balanced with ``core_clk`` within 50 ps at the top's flops
   * - ``rx_clk`` inside each partition
     - 350 ps
     - 80 ps
   * - ``scan_clk``
     - through the test muxes into the functional trees
     - no target

The divider is clocked early in the ``core_clk`` tree, at about 110 ps, and its
clock-to-output delay and the ``cfg_clk`` mux add about 65 ps (estimates). The
``cfg_clk`` flops then see 110 + 65 + 420 = 595 ps, the same as the ``core_clk``
flops, so the 2:1 paths need few hold buffers.

Scheduled offsets are at most 120 ps, and each scheduled endpoint must land
within 15 ps of its plan. Scheduled flops stay off port paths.

.. list-table::
   :header-rows: 1

   * - Group
     - Level
     - Endpoints
     - Offset
     - Reason
   * - SRAM clock pins
     - top
     - 16
     - 80 ps early
     - The read path from the macro to the read register gains 80 ps, and the
       one-cycle write path from the pin registers to the pins gives up 80 ps,
       which its short wire can spare. The early clock also keeps the SRAM
       inputs free of hold buffers (see `Hold buffers`_).
   * - Bank arbiter (grant registers, round-robin pointers, pin registers)
     - top
     - about 1,200 (estimate)
     - 60 ps late
     - Requests cross up to about 275 µm of the bank field from the lane queue
       heads in the spine to the grant registers, and the granted word crosses
       it again to the pin registers. The release back to the spine drives only
       the queue's shift and the credit register, so it gives up the 60 ps.
   * - Tracker bitmap
     - top
     - 2,816
     - 40 ps early
     - The reduction of the bitmap into the report copy gains 40 ps. The
       bitmap update gives up 40 ps, since its event waits in the slot's lane
       register one stage earlier. An early capture also keeps the 2,816
       bitmap inputs free of hold buffers.
   * - Flow-table F2 registers (the expected-sequence loop)
     - partition
     - about 20
     - 50 ps late
     - The priority encoder, the read mux (16:1 at the built depth) and the
       bypass from U all end at F2 and gain 50 ps. F3 behind it needs only
       an 8-bit subtraction and the window compare, and can give them up.

With the arbiter's pin registers 60 ps late and the SRAM clock 80 ps early,
the write path of a bank gives up 140 ps. Of the 1,000 ps period it keeps
1,000 - 30 (uncertainty) - 140 - 55 (setup with the 10% derate) - 55 (clock to
output) - 20 (OCV) = 700 ps for a wire of a few µm, and its hold margin grows
by the same 140 ps.

Hold buffers
------------

Hold buffers must stay under 8% of the cell area in a partition and under 10% at
the top. We count them as BUFx2, 0.073 µm². A partition of 3,700 µm² has
296 µm², about 4,060 buffers. The top's 18,000 cells at the partition's average
of 3,700 / 23,000 = 0.161 µm² per cell are 2,900 µm², so it has 290 µm², about
3,980 buffers. The FF corner sets the count. All figures below are estimates
worked from the first cell estimates. The top's netlist is about 2.5 times the
estimated 18,000 cells, so its 10% budget grows with it, and the layout runs'
hold-buffer areas replace these tables.

.. list-table::
   :header-rows: 1

   * - Group (partition)
     - Endpoints
     - Buffers each
     - Area
   * - SRAM inputs
     - 0
     -
     - 0
   * - scan chain links
     - 4,500
     - 0.1
     - 33 µm²
   * - level boundary (69 ``core_clk`` and 75 MAC inputs)
     - 144
     - 1
     - 11 µm²
   * - 2:1 paths
     - 0
     -
     - 0
   * - neighbours of the F2 registers
     - 20
     - 2
     - 3 µm²
   * - other short paths
     - 225
     - 1
     - 16 µm²
   * - total
     -
     -
     - 63 of 296 µm² (21%)

.. list-table::
   :header-rows: 1

   * - Group (top)
     - Endpoints
     - Buffers each
     - Area
   * - SRAM inputs (16 banks x 52)
     - 832
     - 0
     - 0
   * - scan chain links
     - 7,000
     - 0.1
     - 51 µm²
   * - level boundary (199 partition outputs x 8)
     - 1,592
     - 1
     - 116 µm²
   * - 2:1 paths
     - 150
     - 2
     - 22 µm²
   * - neighbours of the bitmap and the arbiter
     - 100
     - 1
     - 7 µm²
   * - other short paths
     - 350
     - 1
     - 26 µm²
   * - total
     -
     -
     - 222 of 290 µm² (77%)

The SRAM inputs decide the top's budget. The macro's hold of 50 ps is a typical
figure that holds at every corner, so at FF, with a pin register's clock to
output near 25 ps, an unscheduled SRAM clock would need about 3 buffers on each
of the 832 inputs, 832 x 3 x 0.073 = 182 µm². A late SRAM clock would need 7 to
10 each, more than the whole budget. With the clock 80 ps early and the pin
registers 60 ps late, the data changes 140 ps plus the clock to output after the
macro's clock edge, well past its hold, and no buffer is needed.

The symbol timing inputs (``sym_*``) have a minimum delay of 0 and go straight
into the ``u_sym`` registers, so their paths carry hold buffers, up to about
220 ps of them at SS. Flat timing of both levels counts their budget from the
mean clock of every flop of both levels, about 20 ps later at SS than the mean
of the top's own flops that the flow repairs against, and on the routed top of
commit 12e22ec the worst of them missed setup there by 1.3 ps. An ECO on the
routed top (``flow/fhrx/input_hold_eco.tcl``, between the flow's fill step and
its final report) swaps the hold buffers on these paths from RVT to LVT,
wherever a ``u_sym`` register has under 60 ps of setup slack at SS and the
worst hold check through the buffer keeps 25 ps at FF. The swap keeps each
cell's footprint and pins, so no wire moves.

Scan
----

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. A chain never mixes clock domains, does not end on a
synchronizer's first stage, and keeps scheduled flops in separate segments.
At the top, each group of scheduled flops has a segment of its own, and no
chain starts or ends on a scheduled flop, because a flop beside a scan port
counts as a port register in the functional mode. The reset synchronizers'
two asynchronously cleared stages are not scan flops and stay off the
chains, and neither is the ``cfg_clk`` divider, whose output is a clock
net; in shift mode the ``cfg_clk`` mux takes ``scan_clk`` instead.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Domain
     - Flops per chain (first estimate)
   * - partition
     - 0 to 2
     - ``core_clk``
     - about 1,070
   * - partition
     - 3
     - ``rx_clk``
     - about 1,300
   * - top
     - 4p + c, 0 to 31
     - chain c of partition p
     - as above
   * - top
     - 32 to 34
     - ``core_clk``
     - about 2,200
   * - top
     - 35
     - ``cfg_clk``
     - about 400

The layout runs replace these lengths. With 14,060 registers in the top's
netlist, its three ``core_clk`` chains come to about 4,600 flops each, so the
longest chain shifts in about 23 µs at 200 MHz.

Verification
------------

The specification and the reference models come before the RTL. Two small
Murphi models, of the slot life cycle and of the flow-table pipeline, are
described in Firecrest-FHRX reference models, with what they leave out. The
slot model checks write, commit, invalidate, close marker, report, drain and
reuse with late data. The pipeline model follows F0 to F3, U, the bypass and
the hit refresh cycle by cycle. Each counterexample is listed in
Firecrest-FHRX design review with the model setting or bench run that covers
it.

The top-level testbench is self-checking and written from Firecrest-FHRX
interface by an engineer other than the RTL's author. The partition is tested
where it stands, by the same bench. Each run is chosen with ``+test=``.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``basic``
     - on-time frames on all ports, drain and symbol reports
   * - ``widths``
     - mantissa widths 8 to 16, exponents and saturation
   * - ``sequence``
     - sequence gaps and drops, early and late packets, late reports
   * - ``review``
     - the failing cases of Firecrest-FHRX design review that no other run
       covers
   * - ``sections``
     - frames of several sections, bad and malformed frames
   * - ``reset_core``, ``reset_cfg``, ``reset_rx``
     - each reset alone in mid-traffic, and an access in the first cycle after
       it ends
   * - ``registers``
     - reset values and access of all registers, flow-table writes against
       traffic
   * - ``workload``
     - all eight ports at line rate with 8-bit mantissas and the drain at two
       REs per cycle

The workload run prints ``FIGURE drain_res_per_cycle``, which must be at least
2.0, and ``FIGURE ingest_lost_res``, which must be 0, and its activity feeds the
power analysis.

Both levels are signed off by the sign-off command against the specification's
limits. Short project scripts cover the rest:

- a scan shift simulation through every chain,
- a four-state simulation in which no control output is unknown after reset,
- simulations from random power-up states in which every partition register
  reads its reset value after reset,
- flat timing across the hierarchy,
- hold-buffer area per group against 8% and 10%,
- the skew schedule planned against achieved,
- the other targets that the sign-off command does not measure.

RTL freeze
----------

The RTL is frozen from the top level's first routed layout on. The layout
runs of both levels called for no further RTL change: the placement paths that
the plan's fences had lengthened were closed by keeping the crossbar and
tracker logic in the spine, not by extra register stages. From the freeze on,
CI also measures coverage (90% of lines and branches), and a change to the RTL
comes either as an ECO, with its patch, its script on the routed database and
its own sign-off configuration, or as a new layout run of both levels. Either
way both levels pass sign-off again, with flat timing and our own checks.
