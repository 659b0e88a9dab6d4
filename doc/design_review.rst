Firecrest-FHRX design review
============================

Each row is a fault that a review of Firecrest-FHRX plan showed with a concrete
case, together with the fix the plan took. Rows R1 to R8 come from the first
review, which also recomputed the area, pin, wiring, latency and port budgets
and found them sound. Rows R9 to R14 come from a second review of the revised
plan, whose cases were worked by reading, with nothing run. Rows R15 to R20
come from later work that changed the design. R15 to R18 are counterexamples
of the reference models, given with the model constant that brings each one
back, R19 is a failure of a bench run, and R20 is the top's first synthesis.
Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 4-PRB group is split over two packets, for example 85 PRBs at 9-bit
       mantissas sent as PRBs 0 to 42 and 43 to 84, so that group 10 spans
       both. The second packet is lost, yet a single bit per group shows group
       10 received, and PRB 43 is drained holding the REs of symbol k - 2 with a
       clean SEC-DED.
     - high, stale data is handed to the L1 as received
     - The tracker keeps one bit per PRB (2 x 16 x 88) and reports by 4-PRB
       group. A group is complete only when all its PRBs below the configured
       count are set.
     - ``+test=review``, a split group with the second packet dropped
   * - R2
     - A frame with a bad FCS, flagged on its last beat, has already written
       its REs. With a corrupt PC_ID or startPrbu as well, it has overwritten
       the PRBs of another packet.
     - high, corrupt data is marked received
     - Bits are set only by a commit after a clean frame end. A bad or
       truncated frame invalidates the PRBs it wrote, so they report lost, and
       it leaves the expected sequence unchanged.
     - ``+test=review``, a bad-FCS frame, and one with a corrupt startPrbu over
       a good packet's PRBs
   * - R3
     - ``rx_rst_n`` alone resets only the write side of the input FIFO. The
       Gray pointer jumps by several bits, the read side replays stale beats as
       REs, and the write side sees a false full level and drops beats.
       ``core_rst_n`` alone is the mirror case.
     - high, stale beats are written to the grid
     - A reset of either side resets both pointers. Each side's reset is
       synchronized into the other domain and held until both sides are in
       reset. The frame in flight ends as truncated. After ``rx_rst_n`` the
       port discards beats up to the first ``tlast``, since the MAC may still be
       in a frame, and after ``core_rst_n`` up to the next frame start.
     - ``+test=reset_rx`` and ``+test=reset_core``, each reset alone in
       mid-frame with the FIFO partly full, then a whole frame right after the
       release, and in ``+test=reset_rx`` rx resets inside a frame that holds
       a good frame at every fourth beat
   * - R4
     - ``core_rst_n`` alone stops the divider, so ``cfg_clk`` and
       ``cfg_clk_out`` stop. The AXI4-Lite master freezes, and a pending read
       does not complete.
     - high, the host's register bus hangs
     - The divider is reset only while ``core_rst_n`` and ``cfg_rst_n`` are
       both asserted. The bridge answers SLVERR to an access issued while the
       core side is in reset and drops stale responses.
     - ``+test=reset_core``, a core reset during an AXI4-Lite read and write,
       then an access in the first cycle after the release
   * - R5
     - Late data for symbol k lands after symbol k + 2 has taken the slot. Only
       the slot bit travels with a write, so the late writes overwrite the
       words of k + 2 and set its bits, and a drain of the wrong symbol is
       served without an error.
     - high, another symbol's data is returned as valid
     - Writes and drain requests carry a symbol tag. The top keeps each
       slot's owner, drops writes to a slot that their symbol does not own, and
       answers a wrong or early drain with an error. Each partition sends a
       close marker behind its last accepted RE, and the tracker closes a symbol
       when all eight have arrived.
     - slot life-cycle model, ``+test=review``, a late packet across a slot
       reuse, and early and stale drain requests
   * - R6
     - Each crossbar queue waits for the grant of its head, a loop of 2 to 3
       cycles, so a port moves at most 0.33 to 0.5 RE per cycle against the 0.6
       needed at 8-bit mantissas. The MAC has no backpressure, and the input
       FIFO overflows.
     - high, data is lost at line rate
     - A queue keeps up to four writes in flight to different banks, the data
       is registered at grant in the bank pair's channel, and entries retire
       out of order. A partition sustains one RE per cycle while its banks are
       free.
     - ``+test=workload``, 8-bit mantissas on all eight ports with the drain
       running, ``ingest_lost_res`` = 0
   * - R7
     - Words not written since power-up read as random. SEC-DED corrects or
       flags them, and in four-state simulation the drain's error outputs are
       unknown. The kit's macro model also ORs each write into the old word.
     - medium, only words that were never written are affected
     - A simulation model of the macro in which a write replaces the word. The
       grid is cleared to the zero codeword after a core reset, and the drain
       and the crossbar are not ready until the clear ends. Each drain beat
       carries an uncorrectable-error flag.
     - four-state simulation after reset, ``+test=review``, a drain of a range
       never written
   * - R8
     - SRAM clocks scheduled late (up to 120 ps, about 66 ps at FF) raise the
       macro's 50 ps hold, which is the same at every corner, to 7 to 10
       buffers on each of the 832 SRAM inputs. That alone exceeds the top's 10%
       hold budget, before the scan links and the 2:1 paths.
     - medium, a budget miss that sign-off catches, with no functional fault
     - SRAM clock pins are scheduled early only. ``core_clk`` and ``cfg_clk``
       insertion at the top's flops are balanced within 50 ps. The plan splits
       the hold budget by group.
     - hold-buffer area per group at both levels against 8% and 10%, and the
       skew schedule planned against achieved
   * - R9
     - A bad frame with several sections leaves its earlier sections committed.
       A frame of two sections whose last beat is flagged bad had its first
       section committed at the section's end, and only the second was
       invalidated.
     - high, part of a bad frame is marked received
     - The frame's PRB mask is committed or invalidated only after its last
       beat.
     - ``+test=sections``, a frame of two sections with a bad last beat
   * - R10
     - Nothing said what happens when a slot passes to symbol k + 2, and a
       drain in progress was not protected. A drain of symbol k still running
       at that tick reads words that k + 2 is already writing.
     - high, another symbol's data can be returned as valid
     - The slot passes at the stated tick, the drain checks ownership on every
       beat, and the drain deadline is stated in Firecrest-FHRX interface.
     - slot life-cycle model, ``+test=review``, a drain across the deadline
   * - R11
     - Commits and close markers could overtake writes still waiting for a
       bank. A frame's last write waits behind drain reads at a busy bank while
       its commit and the close marker reach the tracker, so the symbol is
       reported and drained before the word is written.
     - high, the L1 reads an old word marked received
     - A partition sends an event only when all its write credits are home, so
       all earlier writes have been granted.
     - slot life-cycle model, ``+test=workload`` with bank contention
   * - R12
     - An asynchronous reset assertion reaches synchronous-reset flops on
       different edges. In the 2:1 register bridge a request can survive one
       edge longer than its address and data, and the core side makes a false
       register write.
     - medium, it can happen only at the assertion of a reset
     - Two plain flops behind each synchronizer drive the domain's resets, so
       assertion and release are both timed. The register side's synchronizer
       clears them too, since its clock can stop in reset, and the bridge's
       core half takes that assertion no later than the slave.
     - timing of the reset paths at sign-off, ``+test=reset_cfg``, the
       four-state check from a power-up state with a captured write
   * - R13
     - Ports took frames during the 2,048-cycle grid clear after a core reset.
       Their words were overwritten with zero by the clear while their commits
       marked the PRBs received.
     - high, zeroed PRBs are reported received after a core reset in traffic
     - ``re_grid_ready`` goes to the partitions, which discard frames until the
       first frame start after it. A FIFO overflow ends the frame as truncated.
     - ``+test=reset_core``
   * - R14
     - Late data had no path to the late report. A packet for symbol k that
       arrives after the tick to k + 1 was dropped, and the report showed its
       PRBs lost instead of late.
     - medium, the L1 cannot tell late data from lost data
     - ``port_flow`` drops late packets and passes their sections on with the
       late flag. ``port_out`` sends a late event with the PRB mask, which the
       tracker reports whenever it arrives.
     - ``+test=sequence``, late packets
   * - R15
     - The expected-sequence update was made when the frame end left F3. Two
       frames of flow 0 with sequence number 0, the second header one cycle
       behind the first frame's end record, found the second header's F2 read
       a cycle ahead of the update, so the bypass missed it.
     - high, a duplicate packet is accepted and written, and the next packet
       in order counts as a gap
     - The update is made as the frame end passes the F3 decision, so the
       header right behind it is in F1 and its F2 read takes the bypass.
     - flow-table model, ``UPDATE_AT_DECISION = 0`` brings the trace back.
       The bench's duplicates (``+test=sequence``) arrive at wire spacing and
       do not reach the one-cycle case.
   * - R16
     - A ``FLOW_ENTRY`` write in the cycle of the F1 compare, for example one
       that clears the enable of entry 0, was seen by the F2 read but not by
       the registered hit. The packet was accepted on the disabled entry and
       updated it, and an entry moved to another eAxC ID and stream took the
       packet into the new stream.
     - medium, needs a software write to a live entry, but data lands in the
       wrong stream
     - A ``FLOW_ENTRY`` write recomputes the written entry's hit bit for the
       header held in F1, so the lookup takes effect at the F2 read. A write
       from the F2 read on sets the frame's written flag and cancels its
       update.
     - flow-table model, ``HIT_WRITE_BYPASS = 0`` brings the trace back. No
       bench run sweeps the write over the lookup cycles.
   * - R17
     - Close markers whose tag owns no open slot had no rule. Every port sends
       one for the symbol before the first tick after a core reset, and a
       stalled port sends one for a symbol already reported as forced. A
       tracker that counted markers per slot would count the stale one for
       k + 2 and could close k + 2 ahead of that port's commits.
     - high, a symbol could be reported before its data is committed
     - Such a marker is ignored by rule. The tracker compares each marker's
       tag with the slot's owner and counts it only when they match.
     - slot model, ``STRICT_MARKERS = 1`` makes the marker an error. Every
       bench run passes the first tick, where the scoreboard fails any report
       for a symbol that owns no open slot, and ``+test=review`` sends a
       marker after a forced report.
   * - R18
     - A good frame on port 0 and a bad frame on port 1 cover the same PRB of
       one stream in one symbol. Port 1's invalidate arrives first, port 0's
       commit later, and the symbol closes with the PRB received and the bad
       frame's data in its word.
     - low, only a configuration that maps one stream to two ports reaches it
     - No fix. A stream belongs to one port (Firecrest-FHRX interface,
       section Where requests meet), and where two ports deliver one PRB the
       last commit or invalidate to arrive decides its status.
     - slot model, ``STICKY_INVALIDATE = 0`` gives the trace. The design
       follows that setting, and the model file keeps the value 1.
       ``+test=sections`` checks that a later commit marks the PRB received.
   * - R19
     - A frame of 85 PRBs over PRBs that earlier packets had committed was cut
       by ``rx_rst_n`` after about 150 beats. Its mask came from the section
       header, so the invalidate also cleared the PRBs it never reached, and
       group 21 reported lost although its word was intact.
     - medium, good data is reported lost, and nothing stale is reported
       received
     - The mask is built from the written PRBs. A PRB joins the mask when its
       first RE is written, and a late frame, which writes nothing, takes its
       sections' ranges.
     - ``+test=reset_rx``
   * - R20
     - The top's first netlist had 66,029 cells against the planned 18,000,
       about 38,000 of them in the crossbar. Each partition's eight-entry queue
       picked the oldest entry of each of its four lanes through an 8:1
       selection and an age matrix, and copied it into a lane register that
       faced the arbiters.
     - medium, a size miss with no functional fault
     - Each partition gets four lane FIFOs of two entries, one per
       ``re_bank[1:0]``, whose heads go straight to the bank arbiters, and
       credits are returned per lane (2 per lane, 8 in all). The crossbar fell
       to about 21,700 cells, and to about 17,200 with its entry registers
       behind clock gates. This replaces the queue of R6.
     - top synthesis (46,235 cells), the crossbar's latency assertion,
       ``+test=workload``
