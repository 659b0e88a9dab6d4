Firecrest-FHRX skew schedule
============================

Four groups of ``core_clk`` endpoints are clocked on purpose away from the
rest of their level. Each group lends time from one side of its registers to
the other, where a path would otherwise be short of the 1.0 ns period or
would need hold buffers. The groups and their offsets are listed in
``flow/skew_schedule.csv``, which the clock tree stage of each level reads.
After the clock tree is built, ``flow/common/skew_schedule.tcl`` hangs each
group on a chain of buffers (late groups) or moves it up the tree (early
groups) and sizes the chain until the group sits on its plan at SS.

At the top, the chains hang on nets of the ``core_clk`` tree, and a tree
buffer can end up driving many chain inputs: on the layout of commit
bdb25c9 a BUFx4 drove twelve tracker chain inputs at 75.0 ps of slew at SS
on the layout's own extraction. After its rounds the schedule therefore
hands the tree to the top's clock slew repair
(``flow/common/clock_slew_repair.tcl``), which, without adding cells, grows
a tree buffer whose loads exceed 60 ps on placement estimates to BUFx12
and moves a lone buffer at the far end of a long wire to where its wires
balance. If anything changed, the rounds run again on the changed tree, so
that the groups are sized on the tree as it stands. The partition sets no
such target and its schedule runs once.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Level
     - Endpoints (instance patterns)
     - Plan
     - Why
   * - ``sequence_loop``
     - ``fhrx_port``
     - ``u_flow.f2_*_q*``: the F2 registers of the flow table (hit,
       index, stream, expected sequence, written flag)
     - +50 ps
     - The priority encoder, the 16:1 read mux and the bypass from the
       expected-sequence update all end at F2. F3 behind it holds only an
       8-bit subtraction and the window compare, so it can give 50 ps to F2.
   * - ``sram_clock``
     - ``fhrx``
     - ``u_bank*.u_ram/clk``: the clock pins of the sixteen banks
     - -80 ps
     - The read path from the macro to the read register gains 80 ps. The
       one-cycle write path from the pin registers gives them up over a wire
       of a few µm. The early clock also keeps the 832 SRAM inputs free of
       hold buffers.
   * - ``bank_arbiter``
     - ``fhrx``
     - ``u_xbar.g_bank*.granted*``, ``u_xbar.g_bank*.last_grant*`` and
       ``u_xbar.bank_*``: grant registers, round-robin pointers and pin
       registers
     - +60 ps
     - Requests cross up to about 275 µm of the bank field from the lane
       queues in the spine, and the granted word crosses it again to the pin
       registers. The release back to the spine drives only the queue shift
       and the credit register, so that side gives up the 60 ps.
   * - ``tracker_bitmap``
     - ``fhrx``
     - ``u_tracker.g_slot*.g_row*.row_q*``: the 2,816 bitmap bits
     - -40 ps
     - The reduction of the bitmap into the report copy gains 40 ps. The
       bitmap update gives them up, because its event already waits one stage
       earlier in the slot's lane register. An early capture also keeps the
       bitmap inputs free of hold buffers.

Together the SRAM clock and the arbiter take 140 ps from the bank write path
and give the same 140 ps to its hold margin. The arithmetic is in the plan,
Clock trees and skew schedule, and the hold-buffer budget that depends on it
is in the plan, Hold buffers. Scheduled registers stay off port paths. The
scan stitch keeps them in segments of their own, and at the top no chain
starts or ends on one, because a register beside a scan port counts as a
port register in the functional mode.

How the offset is measured
--------------------------

The offset of an endpoint is its ``core_clk`` arrival less the reference of
its level. Both are rising arrivals with propagated clocks on the routed
database, taken midway between the early and the late arrival, as the port
budgets count them. The reference is the mean arrival at the rising-edge
registers of the same level that no group names, without macros and clock
gates. At the top, the partitions are timed through their Liberty views, so
each level is measured against its own registers. This is the same
definition that ``make offsets-fhrx_port`` and ``make offsets-fhrx`` use.

The specification bounds every scheduled endpoint:

- its offset is at most 120 ps either way, at SS and at FF;
- at SS it lies within 15 ps of its group's plan.

The plan is set at SS. At FF the same buffers give less delay, so the
offsets shrink to roughly half the plan, and only the 120 ps bound applies
there.

Planned against achieved
------------------------

Figures from ``make skew-schedule`` on the routed layouts of
runs/2026-12-24-clock-slew.rst, built from the RTL of commit b86eab4
with the flow of commit 4b70ab3.
Offsets are in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Plan
     - SS min / mean / max
     - FF min / mean / max
     - Worst miss at SS
   * - ``sequence_loop``
     - 18
     - +50
     - +47.9 / +48.3 / +48.7
     - +25.4 / +26.3 / +26.9
     - -2.1
   * - ``sram_clock``
     - 16
     - -80
     - -88.1 / -80.4 / -72.6
     - -53.1 / -46.6 / -42.5
     - -8.1
   * - ``bank_arbiter``
     - 1,216
     - +60
     - +51.4 / +61.1 / +71.1
     - +23.7 / +35.8 / +47.9
     - +11.1
   * - ``tracker_bitmap``
     - 2,816
     - -40
     - -43.7 / -38.1 / -32.1
     - -30.1 / -20.8 / -12.7
     - +7.9
   * - limit
     -
     -
     - within 15 ps of the plan, at most 120 ps
     - at most 120 ps
     - at most 15

The references were 169.0 ps at SS and 100.1 ps at FF in the partition
(3,437 registers), and 539.2 ps at SS and 324.0 ps at FF at the top (9,871
registers).

Every group lies within its bounds. The tracker bitmap group came within
0.7 ps of its tolerance in the release layout and up to 0.8 ps outside it
on the layout of runs/2026-12-22-rtl-mends.rst. Its chains are retuned on
the routed top like the SRAM clock and bank arbiter chains (commit
a7a6d1d). On this layout, whose tree the slew repair changed, the group
lies 7.1 ps inside its tolerance, and the retune made no edit.

The bank arbiter group needed a fix after routing. On
the layout of the clean sign-off run (commit 86a456d), routing had made the
chains of banks 3, 7, 11 and 15 about 20 ps faster than the clock tree's
estimate, and 271 of its endpoints were more than 15 ps early at SS
(+35.6 ps at the earliest). The SRAM clock ECO, which retunes the SRAM clock
pins after routing, now retunes the arbiter chains in the same way, sizing
each chain's last driver to the mean miss of its pins
(``flow/fhrx/sram_clock_eco.tcl``, commit 5cb3599).

Per-endpoint table
------------------

``doc/skew_schedule_endpoints.csv`` lists every scheduled clock pin with its
level and group, the planned offset, and at SS and at FF the planned arrival
(reference plus plan), the achieved arrival and the achieved offset. At FF
the planned arrival adds the SS plan to the FF reference, so the gap there
shows how far the faster cells pull a group towards its level. The first
line names the generator and the layout it was made from. The table in the
repository is that of this layout (commit 4b70ab3); the table is copied
only from a passing run.

``make skew-schedule`` writes it. For each level and corner, in a session of
its own, ``checks/skew_table.tcl`` reads the final database, its SPEF, the
functional constraints and that corner's libraries (at the top also the bank
and the partition's view), and lists the arrival at each endpoint with the
reference. ``checks/skew_format.py`` then joins the corners, prints the
group table above, writes it to ``build/skew_schedule/groups.csv`` and checks
the bounds. The target fails when an endpoint leaves its bounds, when a
pattern of the schedule matches no clock pin, or when a session does not
finish, and the CSV is copied into ``doc/`` only when it passes.

``make skew-schedule-case`` runs the target on the partition with the damaged
schedules of ``tests/cases/skew_schedule``, and each must fail with the
message its file names: the F2 group planned at +80 ps, and an F2 pattern
that names no register.
