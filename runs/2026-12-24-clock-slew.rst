Clock-path slew: new top layout, and a random-start check
=========================================================

Two faults were found in commit 66154f4 from a clean checkout, neither of
which any check of the project showed:

- At the top, two pins of the ``core_clk`` tree stood over the
  constraints' 80 ps limit on clock paths (``set_max_transition
  -clock_path 80`` in ``constraints/fhrx_electrical.sdc``) on sign-off's
  parasitics: ``clkbuf_leaf_1__016277_/A`` at 91.6 ps at SS and 80.7 ps at
  TT, and ``clkbuf_10_6__f__016277_/A`` at 81.5 ps at SS, in both modes.
  The sign-off command judges data slew and the slew at register clock
  pins, not this limit at the tree's own pins.
- The reset of the flow stage's bad-frame increment (``count_frame_bad``,
  ``rtl/port_flow.sv`` line 621) could be removed without any CI test
  failing.

This run adds the missing tests, changes the top's clock tree stage, lays
the top out again and signs it off. The RTL, the constraints, the limits
and the partition's layout are unchanged.

Causes
------

Slew. Read on the top's routed database of commit 66154f4 with the layout
tool. ``clkbuf_leaf_1__016277_`` stood 126 µm north of its driver
``clkbuf_5_0__f__016277_`` (a BUFx12), and ``clkbuf_10_6__f__016277_``
125 µm west of its driver ``clkbuf_9_0__f__016277_``, on the far side of
``u_port2``; both stood so after the clock tree stage (``4_1_cts.odb``). The tree builder aims its pins at 60 ps on placement
estimates, which read the two at 67.8 and 72.3 ps; the layout's own
extraction read 77.8 and 61.3 ps, and sign-off's 91.6 and 81.5 ps. A
third net, ``clknet_6_2_0__016277_``, a BUFx4 of the tree carrying twelve
chain inputs that the skew schedule hangs there for the tracker bitmap
group, read 75.0 ps at SS on the layout's own extraction. The schedule's
own slew check leaves out the input pin by which a chain hangs on the
tree.

Mutant. Without its reset, ``count_frame_bad`` keeps its power-up value
through reset; the register side's increment register takes it at the
first edge after release, and ``FRAMES_BAD`` then reads 1 if that value
was 1.
In four states the value is unknown, and a counter whose increment is
unknown keeps its value, so the four-state check read every counter at 0
with the reset removed. No CI test started the design from other states.

What changed
------------

- Commits b4990fe, 4676df8 and 3acab5a: ``make random-start`` runs the
  four-state bench with ``fhrx`` in two states from eight random starts
  (starts 1 to 8), and every start must read all 336 partition registers at
  their reset values after bring-up. ``tests/cases/fhrx_lost_counter_reset.sh``
  empties the reset of ``count_frame_bad``; starts 1, 4, 5, 7 and 8 then
  read ``FRAMES_BAD`` at 1 in one to three ports, and the case is rejected.
  CI runs it after the mutant proofs, and ``make signoff`` beside the
  four-state check.
- Commit 4b70ab3: ``flow/common/clock_slew_repair.tcl``. On placement
  estimates at SS, it takes every net that a tree buffer drives. A long
  wire over its target (the farthest load more than 60 µm away) gets its
  lone far-end tree buffer moved to the free place outside the macros where
  its input and output wires balance, which adds no cell; failing that the
  driver takes BUFx24, and failing that the far loads get a BUFx12 repeater.
  A net over 60 ps gets a BUFx12 driver. The top runs it once before the
  partition clocks and the skew schedule (60 ps, long wires 62 ps); the
  skew schedule takes an optional repair after its rounds, which the top
  sets without new cells and with long wires at 55 ps, and runs its rounds
  again on the changed tree. The partition sets no target and came out with
  the same DEF, GDS and views.
- Commit 004e5c5: flat timing reports the pin with the least slew slack
  against the constraints' limits, data and clock path, on both levels, and
  fails on any pin over its limit. ``tests/cases/flat/fhrx_func_clock_slew_limit.sdc``
  tightens the clock-path limit to 40 ps and is rejected. The cell budget
  counts ``clock_slew_*`` with the clock tree.

On this layout the first repair moved ``clkbuf_leaf_21__016277_``, gave
``clkbuf_5_0__f__016277_``, ``clkbuf_9_0__f__016277_``,
``clkbuf_9_6__f__016277_`` and ``clkbuf_1_0_0_net791`` BUFx24 and
``clkbuf_8_6_0__016277_`` BUFx12; the repair inside the schedule gave
``clkbuf_4_2_0__016277_`` and ``clkbuf_6_2_0__016277_`` BUFx12 and moved
``clkbuf_leaf_1__016277_``, ``clkbuf_9_7_0__016277_`` and
``clkbuf_10_14__f__016277_``. No repeater was added. Left over 60 ps on
placement estimates: the nets of the divider's repeaters and the divider
branch buffer, which the post-tree hook sizes and places itself and the
repair leaves alone (84.4, 100.6 and 81.8 ps on estimates, 60.0 ps at
most on the layout's own extraction), ``clknet_9_0__f__016277_``
(66.1 ps, no free place between ``u_port2``'s two sides), and two nets at
62.0 and 63.4 ps.

How it was run
--------------

In the checkout's build folder, rebuilt from empty on commit 66154f4 at
the start of this session (both levels, about 9 minutes). The partition's
whole sign-off run on that layout ran with ``--record`` at ``-j 12``; its
figures equal those in runs/signoff.csv. The top was then laid out again
from its clock tree on commit 4b70ab3 (``make top-final top-views``); the
partition, redone from its clock tree because its flow reads the changed
``skew_schedule.tcl``, came out with the same DEF, GDS and views (same
checksums). Two trial layouts with earlier forms of the repair came
first. In the first, the schedule's second pass only grew tree buffers, and
the tracker bitmap group fell to -59.5 ps (the skew schedule check failed);
the second ran the schedule's rounds again after that pass, which still
moved no buffer, and on sign-off's parasitics read 77.0 ps at
``clkbuf_leaf_1__016277_``, 71.9 ps at ``clkbuf_10_6__f__016277_``, but
601.7 ps of insertion and 112.6 ps of skew; neither is used. The top's
whole run on commit 4b70ab3's layout ran with ``--record`` at ``-j 14``.
Our own checks ran as ``make signoff`` runs them, target by target: those
that need no sign-off parasitics while the top's run went on, flat timing
once its parasitics were written, and the hand-off after the run.

For comparison, sign-off's parasitics of the layout of commit 66154f4 were
extracted this session (``signoff run --only parasitics``), and flat
timing read them.

Results
-------

Both levels pass sign-off: the partition's whole run with 27 checks
passed, the top's with 29 in 2 h 22 min (report written 2 h 22 min after
its start at 05:30 UTC). Sign-off figures of the previous layout are those
of runs/2026-12-23-clock-closure.rst; the partition's are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/2026-12-23-clock-closure.rst
     - This run
   * - Top setup WNS func SS / TT / FF
     - +19.8 / +182.3 / +242.6 ps
     - +50.9 / +166.9 / +228.8 ps
   * - Top hold WNS func SS / TT / FF
     - +25.5 / +18.1 / +10.0 ps
     - +32.0 / +18.6 / +10.1 ps
   * - Top setup WNS shift SS / TT / FF
     - +577.1 / +1,309.3 / +1,716.1 ps
     - +680.9 / +1,336.8 / +1,704.6 ps
   * - Top data slew SS, clock slew at register pins TT
     - 161.1 ps, 44.6 ps
     - 181.2 ps, 42.3 ps
   * - Top port register skew SS
     - 40.2 ps
     - 40.1 ps
   * - Top static IR drop
     - 0.61% VDD, 0.57% VSS
     - 0.56% VDD, 0.58% VSS
   * - Top placed cells, utilization
     - 75,245
     - 74,374, 46.19%
   * - Power on the workload, TT
     - 144.34 mW
     - 144.16 mW
   * - Top mutants all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20

Flat timing of both levels, on the sign-off runs' netlists and parasitics.
The middle column is the layout of commit 66154f4 rebuilt this session,
with sign-off's parasitics extracted this session; the record of
runs/2026-12-23-clock-closure.rst read 579.0 ps of insertion, 88.5 ps of
skew and +10.0 ps of hold at FF on the layout of its own build folder. The
difference was not traced.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 66154f4, rebuilt
     - This run
   * - Slew against the constraints, SS (clock paths 80 ps)
     - **2 pins over: clkbuf_leaf_1 91.7 ps, clkbuf_10_6 81.5 ps**
     - **1 pin over: clkbuf_10_6 81.1 ps**; clkbuf_leaf_1 46.0 ps
   * - Slew against the constraints, TT / FF
     - not run / 76.2 ps
     - 77.4 / 75.7 ps, none over
   * - Flat timing func SS: setup, hold
     - +20.8, +17.5 ps
     - +35.4, +20.7 ps
   * - Flat timing func TT / FF: hold
     - not run / **-7.1 ps**
     - +4.0 / **-9.0 ps** (drain_data[26], 35 endpoints)
   * - Flat timing shift TT / FF: hold
     - not run / **-6.8 ps**
     - +0.3 / **-7.9 ps**
   * - core_clk insertion (at most 595 ps)
     - **611.2 ps**
     - 593.1 ps
   * - core_clk skew (at most 100 ps)
     - **110.9 ps**
     - **101.7 ps**
   * - cfg_clk insertion; against core_clk at the top's flops
     - 206.8 ps
     - 207.1 ps; 0.7 ps later

Other own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - This run
   * - Skew schedule: F2, SRAM clocks, bank arbiter, tracker bitmap
     - +47.9 to +48.7, -88.1 to -72.6, +51.4 to +71.1, -43.7 to -32.1 ps;
       all within 15 ps of plan
   * - Hold buffers, partition / top
     - 5.44% / 5.49%
   * - SLVT share, partition / top
     - 0.6% / 1.7%
   * - Partition utilization, widest plain channel
     - 57.7%, 5.67 µm
   * - Cell budget
     - 272,958 placed cells (8 x 24,823 + 74,374)
   * - Scan shift, four-state, random-start, mutant proofs
     - pass, each damaged case rejected
   * - Hand-off models against netlists and flat timing
     - within 5 ps or 5%: against netlists within 0.2 (partition) and
       0.7 ps (top); against flat timing, partition clock to output +0.3 to
       +3.1 ps, top within 0.7 ps; damaged models rejected

In flat timing at SS the partition pins arrive at 376.9 to 417.2 ps
(``u_port6`` to ``u_port0``) and the top's own registers at 491.4 to
570.7 ps; the latest unscheduled flops are in ``u_port0``. The top's worst
setup path at sign-off, +50.9 ps at SS, runs from the input ``sym_frame[2]``
to ``u_sym.frame_scaled_q[3]``.

Report excerpts
---------------

The whole runs of the sign-off command::

    SIGNOFF PASS fhrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 2791 s
    PASS  slack        42 of 42 items passed, 2794 s
    PASS  drc          3 of 3 items passed, 8492 s
    SIGNOFF PASS fhrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing (``make flat-timing``)::

    func SS:  max slew  worst slack -1.1 ps at clkbuf_10_6__f__016277_/A, 81.1 ps against 80.0 ps
    func SS:  FAIL: core_clk skew 101.7 ps, over the limit of 100 ps
    func SS:  core_clk insertion 593.1 ps, limit 595 ps
    func TT:  max slew  worst slack 2.6 ps at clkbuf_10_6__f__016277_/A, 77.4 ps against 80.0 ps
    func FF:  FAIL: func FF hold core_clk, worst -9.0 ps at drain_data[26]
    shift FF: FAIL: shift FF hold scan_clk, worst -7.9 ps at drain_data[26]

Random-start check (``make random-start``)::

    start 1: exit 0, RANDOM START PASS ... (starts 2 to 8 the same)
    damaged RTL: starts 1, 4, 5, 7 and 8 exit 1, RANDOM START FAIL
    Rejected as expected: tests/cases/fhrx_lost_counter_reset.sh

The layout picture is runs/fhrx_route.png (the partition's and the placed
top's pictures are unchanged).
