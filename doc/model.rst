Reference models
================

We keep two small Murphi models of the parts of Firecrest-FHRX where requests
meet in time: the slot life cycle of the grid (``model/slot_life.m``) and the
flow-table pipeline of ``port_flow`` (``model/flow_pipe.m``). Both are checked
exhaustively with Rumur by ``make model``, which installs Rumur from the
Debian packages when it is missing. The models are not part of continuous
integration.

Each model has a few constants near its top that select a design choice. The
values in the files are the ones the models were checked with, and the other
values reproduce the counterexamples below, for example
``make model-slot_life MODEL_SET="STICKY_INVALIDATE=0"``. The RTL follows the
files' values except in two places where the design has since moved. It has
no sticky invalidate, and a frame invalidates only the PRBs it wrote. Both are
explained under `Decisions`_.

Slot life cycle
---------------

The model sends messages between five kinds of agent. Each port accepts frames
for the accepting symbol (good or bad, with a PRB mask of one or two
sections) or late frames for the symbol before it, issues one write per PRB
while it holds a credit, and sends a commit, invalidate, late-data or close
event only when all its credits are home. A bad frame can stop writing at any
point and still invalidates its whole mask, which is coarser than the design's
rule. Each port has its own queue at the crossbar, and the bank grants any
queued write, so writes of one port to different banks land out of order. The
tracker holds the owner, state, received bitmap and close markers of each slot
and sends symbol reports. The tick can fire at any time. The drain takes a request for any tag and checks ownership
again for its beat, which can come after later ticks.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Size
   * - Ports
     - 2 (a scalarset, so the checker folds symmetric states)
   * - Slots
     - 2
   * - Symbol tags
     - modulo 4, so slot reuse (k and k + 2) and the wrap are both reached
   * - Streams and PRBs
     - 1 stream of 2 PRBs, one grid word per PRB
   * - Credits per port
     - 2
   * - Items queued per port
     - 2 (a frame or close markers)

Grid words are kept as seen by the slot owner (stale, written by a good frame,
written by a bad frame), and a tick makes every word of the slot stale. This is
enough because a write only lands for the owner of an open slot.

The following are checked:

- a symbol report (normal, not forced) and every unflagged drain beat see a
  good word of their own symbol behind each PRB marked received;
- a symbol report is never sent while an event of an accepted frame of that
  symbol is still queued at a port;
- an event never leaves a port while one of its writes is still queued;
- a commit or invalidate never reaches the tracker after its own symbol has
  closed, and no port sends two close markers for one symbol;
- no state is without an enabled rule.

A tick waits while anything in flight carries a tag two ticks old. This keeps
the four tags from aliasing and stands for the real bound, where a write
reaches its bank within a few cycles and a symbol lasts thousands of cycles.

What the model leaves out:

- the grant and the SRAM write are one step, so the ownership check and the
  write see the same slot state (the RTL checks at the grant, see
  `Decisions`_);
- events reach the tracker at once, and two events never arrive in one cycle
  (the RTL queues them and applies the commits of one arrival cycle before its
  invalidates);
- the drain returns one beat per request, and a drain read and a write on one
  bank are separate steps;
- the report stream, its late-data queue, counters and ECC;
- liveness. Rumur's liveness pass on an earlier, larger version proved about
  7,000 properties a second out of 45 million, so we dropped it. The tick is
  always enabled and forces an open owner out, so every symbol is closed or
  forced, and the deadlock check covers the rest.

Flow-table pipeline
-------------------

The model follows one port's pipeline cycle by cycle. Each step is one core
cycle, in which port_parse may offer a header or a frame end (good or bad),
port_unpack is ready or not (not ready holds the whole pipeline), and software
may write one field of one entry (``FLOW_ENTRY`` key and enable, or
``FLOW_SEQ``). Headers go through F0 (register), F1 (key compare), F2 (priority
encode and table read with the update bypass) and F3 (decision), and the
expected-sequence update U is made from the frame's record. A frame end can be
followed by the next header in the very next cycle.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Size
   * - Table entries
     - 2
   * - Flows (eAxC IDs)
     - 2
   * - Sequence numbers
     - modulo 4, 0 in order, 1 a gap, 2 and 3 dropped
   * - Payload
     - none, bubbles stand for section and data tokens

Beside the pipeline the model keeps a reference that takes frames one at a
time in order. The reference makes the lookup and the read at one instant, the
frame's F2 read cycle, sees every update of earlier frames, and sees a
software write only if it was made before that cycle. A software write to the
entry after the read stops the frame's update. Two properties are checked:

- at F3 every frame gets the same entry and the same decision (miss, in order,
  gap or drop) as in the reference;
- the table's expected values always equal the reference's.

The model leaves out the receive window, which does not feed the sequence
update, stream numbers (the entry index is compared instead), and frames that
are malformed before their first section.

Run time
--------

Both models ran with 4 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
   * - ``slot_life``
     - 20,485,380
     - 176,610,483
     - 186 s
     - 1.4 GB
   * - ``flow_pipe``
     - 1,739,520
     - 179,781,120
     - 169 s
     - 0.14 GB

Both are inside five minutes but about three times the one minute we aimed at. The
first things to cut are the drain PRB (one instead of two) in ``slot_life``
and the ``FLOW_SEQ`` values that software may write in ``flow_pipe``.

Findings
--------

Each finding gives the constant that brings the counterexample back, the trace
in short, and what a bench run should do.

Update made after the next header's read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``UPDATE_AT_DECISION = 0`` makes U in the cycle in which the frame end leaves
the F3 register. The header right behind the frame end is then already in F2,
so its read came a cycle before U and the same-cycle bypass never sees it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - port_parse
     - Pipeline
   * - 1
     - header A (flow 0, seq 0)
     - entry 0 holds flow 0, expected 0
   * - 2
     - end A, good
     - A compared at F1
   * - 3
     - header B (flow 0, seq 0)
     - A reads expected 0 at F2
   * - 4
     - 
     - A accepted in order at F3
   * - 5
     - 
     - B reads expected 0 at F2, end A enters F3
   * - 6
     - 
     - end A leaves, expected becomes 1; B is accepted in order

The reference drops B as a duplicate (d = 3). In the full design with
sequence numbers modulo 256, a duplicate packet directly behind its original is
accepted and written, and a packet that follows in order is counted as a gap.

We make U when the frame end passes the F3 decision, so that the header
directly behind it is in F1 and its F2 read takes the bypass. Forwarding U into
the F2 register as well would also work. For a bench run, take flow 0 with expected 0, two
frames with sequence number 0 where the second header follows the first
frame's end record with no idle cycle and port_unpack always ready, and expect the
second frame in ``SEQ_DROPS`` and none of its PRBs written. Repeat with the
second frame at sequence number 1, which must not count in ``SEQ_ERRORS``.

Key written between compare and read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``HIT_WRITE_BYPASS = 0`` leaves the hit vector in F1 as the compare made it.
A software write to ``FLOW_ENTRY`` in the cycle of the compare (or while a
stall holds the header in F1) is then seen by the F2 read but not by the hit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - header (flow 0, seq 0) enters F0, entry 0 holds flow 0 and is enabled
   * - 2
     - F1 hits entry 0, and software clears the enable of entry 0 in the same cycle
   * - 3
     - F2 reads entry 0 (expected 0), the written flag stays clear
   * - 4
     - F3 accepts the frame in order

The reference finds no enabled entry and counts a flow miss. The frame's good
end then updates the disabled entry. Had software moved the entry to another
eAxC ID and stream, the packet would take the new stream and its update would
land in the new flow's expected value, although the frame was looked up under
the old one.

We recompute the hit bit of the written entry for the header held in F1
whenever software writes ``FLOW_ENTRY``, so that the lookup is in effect made
at the F2 read. Setting the written flag from F1 on instead would stop the
update but not the wrong stream. The bench run works at the partition
boundary with one frame of flow 0, and a ``cfg_req`` write of ``FLOW_ENTRY`` 0 with ENABLE clear,
swept over every cycle from the header's entry into F0 to its decision, with
and without port_unpack stalls. In every run the frame must be either a flow
miss or accepted on entry 0 with the expected value left as software wrote
it.

Close marker for a symbol that never opened
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``STRICT_MARKERS = 1`` a close marker that finds no open slot of its own
symbol is an error. The first tick after reset makes symbol 0 accepting, and
every port queues a close marker for symbol 3 (tag 255 in the design), which
never opened. The specification gives no rule for it.

We drop such a marker without a count or a report. For a bench run, release
the core reset, give the first ``sym_valid``, and check that no report (and in
particular no forced report) appears for the symbol before the first accepting
one, and that the first real symbol closes normally.

Close marker after a forced report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``STRICT_MARKERS = 1`` and the first-tick markers left out, the next
counterexample is three ticks (symbols 0, 1 and 2) while port 0 still holds its
close marker for symbol 0. Slot 0 passes to symbol 2 with a forced report for
symbol 0, and then port 0's marker for symbol 0 arrives.

We drop it as well. The tracker must compare a marker's tag with the slot's
owner. A tracker that only counts markers per slot would count the stale one
for symbol 2 and could close symbol 2 ahead of port 0's commits for it. We did
not run a model of such a tracker. For a bench run, stall port 0's writes (bank
contention or a long frame) across two ticks so that symbol k is forced, then
send good frames for k + 2 on every port. Symbol k + 2 must report every PRB
committed by those frames, and its report must not come before port 0's
commits.

Invalidate overtaken by a commit from another port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``STICKY_INVALIDATE = 0`` a commit sets its PRBs received whatever came
before, as the specification reads when the two events come in different
cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1
     - tick, symbol 0 opens in slot 0
   * - 2
     - port 0 accepts a good frame G for symbol 0 on PRB 0 and issues its write
   * - 3
     - port 1 accepts a bad frame B for symbol 0 on PRB 0
   * - 4
     - tick, both ports queue the close marker for symbol 0 behind their frames
   * - 5
     - B issues its write; G's write is granted, then B's write overwrites it
   * - 6
     - port 1 sends the invalidate of PRB 0, then its close marker
   * - 7
     - port 0 sends the commit of PRB 0, then its close marker
   * - 8
     - symbol 0 closes with PRB 0 received and the bad frame's data in its word

The model's file keeps ``STICKY_INVALIDATE = 1``, a per-PRB invalidated bit
for each symbol, cleared at the tick, so that once a frame has invalidated a
PRB, later commits in the same symbol leave it lost. The design does not have
this bit. It behaves as ``STICKY_INVALIDATE = 0``, and the last commit or
invalidate to arrive decides a PRB's status. The trace above needs two ports
that deliver the same PRB of one stream in one symbol, and the interface rules
that out, because a stream belongs to one port (Firecrest-FHRX interface,
section Where requests meet). The model has a single stream and cannot express
that rule, so its check passes only with the bit. The bench's ``sections`` run
checks the design's rule with a good frame that follows a bad one over the
same PRBs on one port and must leave them received.

Decisions
---------

Where the specification was silent, the models take the following. The RTL
matches them except where a point says otherwise.

- A software write in the same cycle as a frame's F2 read sets that frame's
  written flag, because the read returned the value before the write.
- When software writes an entry in the cycle of an update U to it, a header
  read through the bypass in that cycle still takes U's value, and its written
  flag is set, so the value that software wrote stands.
- The pipeline holds as a whole whenever port_unpack is not ready, also with
  F3 empty. In the RTL, F3 holds two tokens, and F0 to F2 hold only while both
  are full. The model picks its hold cycles freely, so this pattern is among
  those it checks.
- In the model, a truncated or malformed frame invalidates its whole mask,
  PRBs it never wrote included. This no longer matches the design. The RTL
  adds a PRB to the mask when its first RE is written, so the PRBs that a
  truncated frame never reached keep what an earlier packet committed there.
  The model keeps the coarser rule. It is safe for ownership, since it can only
  mark more PRBs lost, but it is not the design's rule, and the finer rule is
  checked by the bench's ``reset_rx`` run, not by the model.
- Close markers of a symbol that owns no open slot are dropped (the two
  findings above).
- In the model, a PRB once invalidated stays lost for the rest of its symbol.
  The design has no such bit (see the finding above).
- The ownership check of a write is made in the cycle in which the word is
  written. The RTL makes it from the slot state of the cycle in which the bank
  arbiter picks the write, and the SRAM writes the word two cycles later. A
  write of a forced symbol k that passes the check just before the tick can
  therefore land in the slot that k + 2 has taken. This is harmless, because
  the slot still holds the words of k, and k + 2 writes a word long before it
  can commit that PRB. The model does not cover this window.
