Clean sign-off run of both levels
=================================

``make signoff`` from an empty build folder (a new link to a cache
folder), on commit 86a456d: both levels to GDS with the top's ECO
stage, the partition's whole run and the top's whole run, each with
``--record`` at ``-j 14``, then our own checks and the hand-off views.
The first invocation, on commit b08330d, built both layouts from nothing
and stopped when the partition's gate-level runs failed (below). After the
assertion fix the second invocation found every layout stage up to date,
because synthesis gave the same netlists, and ran the sign-off runs and
checks. The top's DEF equals, bit for bit, that of the trial layout that
flat timing was checked on before the run (md5 c0f8e196), and the
partition's DEF that of its trial (md5 0744499e).

Changes since the fourth run
----------------------------

The fourth whole run (runs/2026-12-21-top-signoff4.rst) passed several
items at or close to their bars. Each was traced to its cause, and the fix
went into the flow, not into the limits or the constraints.

- Data slew and fanout. The flow repaired to sign-off's own limits (200 ps,
  32), so it left 193.8 ps at a scan enable pin and a fanout of exactly 32.
  The flow now reads the constraints through flow/common/repair_limits.sdc,
  which sets 170 ps and 28. The partition takes them from its placement,
  the top from its clock tree on, so that the top's placement stays as it
  was. A first trial with 180 ps still left 187.7 ps at SS in sign-off.
- Port skew in the partition (47.6 ps at SS against 50). Chain 2 ended on
  ``u_flow.f2_expected_q[2]``, a register of the F2 sequence loop, which is
  scheduled +50 ps. Driving ``scan_out[2]`` made it a port register. The
  partition's chains now end on four plain registers, as the top's do.
- Port skew at the top (46.5 ps at SS). The 29 registers behind the
  ``sym_*`` inputs hung on leaves under the tracker's gated input branches
  and came 64 ps after the other port registers. After the tree, their
  leaf drivers and the buffers above them take SLVT, which brings them about
  25 ps earlier.
- Clock slew at the divider (53.6 ps at TT against 60). The repeaters that
  repair put on the long wire from the core_clk root to the divider were
  RVT BUFx6f. They take the LVT BUFx12f now, which also brings the cfg_clk
  tree earlier.
- The core_clk mux. In the trials the tree builder moved the mux that
  roots the core_clk tree from (235.3, 189.8) to (162.5, 291.1), 300 µm
  from the pin, and core_clk's mean arrival rose by 60 ps. The mux is now
  held at its earlier place and takes its SLVT cell, as the fourth run's
  layout had it.
- Hold at FF (+9.9 ps on scan links). A hold margin of 15 ps in place of
  10 put a buffer on nearly every scan link: the partition's hold buffers
  took 7.99% of its cell area (limit 8%) and the top's 10.35% (limit 10%),
  and the top's input paths lost 36 ps of setup at SS. Both levels keep
  10 ps, and the figure stays where that margin puts it.

The partition's gate-level runs
-------------------------------

On the new partition layout every seed-1 run of the partition's gate-level
simulation failed at 2 ns, on the crossbar's assertion that no write comes
before the grid clear ends (port 7), while the reset pin was still held low
for 38 more cycles. The seed-2, seed-3 and all-ones runs passed. We read the
cause from the RTL and the time of the failure, not from a trace: with a
random start the reset synchronizer's two plain stages can show the reset
low at one edge and released at the next, and the assertion's guard, which
waited for one low edge only, then let it check port 7's registers while
they still held random values. The
guard in the four modules with such assertions now needs the reset low at
two edges in a row (commit 86a456d). Only assertion code changed, and
synthesis gave the same netlists. The partition's whole run then passed,
all 22 gate-level runs included.

The run
-------

The partition's whole run took about 13 minutes and the top's 10,580 s to
its last timed check; with our own checks and the hand-off views the second
invocation of ``make signoff`` took 200 minutes. The verdicts:

::

    SIGNOFF PASS fhrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fhrx (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's checks, in the order they reported:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 127 s
    PASS  structure    7 of 7 items passed, 133 s
    PASS  design       14 of 14 items passed, 156 s
    PASS  bench        23 of 23 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 249 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          7 of 7 items passed, 624 s
    PASS  gatesim      22 of 22 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 1038 s
    PASS  placement    4 of 4 items passed, 1141 s
    PASS  grid         7 of 7 items passed, 1710 s
    PASS  crossings    7 of 7 items passed, 2330 s
    PASS  lvs          7 of 7 items passed, 4939 s
    PASS  macros       11 of 11 items passed, 5189 s
    FAIL  electrical   17 of 19 items passed, 5801 s
            fail slew/func/SS: 2 pins over; worst load_slew28618/A 0.2088 ns (at most 0.2), rebuffer2867/Y 0.2063 ns (at most 0.2)
            fail slew/shift/SS: 2 pins over; worst load_slew28618/A 0.2088 ns (at most 0.2), rebuffer2867/Y 0.2063 ns (at most 0.2)
    PASS  parasitics   3 of 3 items passed, 5804 s
    PASS  corners      11 of 11 items passed, 5806 s
    PASS  slack        42 of 42 items passed, 5806 s
    PASS  power        12 of 12 items passed, 6228 s
    PASS  drc          3 of 3 items passed, 6842 s
    PASS  constrained  19 of 19 items passed, 8410 s
    PASS  clocks       13 of 13 items passed, 8410 s
    PASS  exceptions   3 of 3 items passed, 8410 s
    PASS  sdc          29 of 29 items passed, 8411 s
    PASS  ir           2 of 2 items passed, 9612 s
    PASS  routing      5 of 5 items passed, 10580 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fhrx (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack in each mode at SS / TT / FF, from the runs' figures. No session
has a negative slack, so total negative slack is 0 in every one.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup WNS, ps
     - Hold WNS, ps
   * - ``fhrx_port`` func
     - +64.6 / +176.8 / +231.0
     - +32.5 / +18.7 / +11.2
   * - ``fhrx_port`` shift
     - +1,831.8 / +1,940.6 / +1,998.1
     - +32.5 / +18.7 / +11.2
   * - ``fhrx`` func
     - +28.5 / +167.9 / +238.9
     - +34.4 / +20.0 / +11.0
   * - ``fhrx`` shift
     - +973.2 / +1,568.9 / +1,826.5
     - +34.4 / +20.0 / +11.0

The top's worst setup path at SS runs from ``drain_req_count[5]`` to
``u_drain.request_count[5]``, and its worst hold paths at FF are scan links
(``u_drain.drain_data[2]`` to ``drain_data[9]``'s scan input).

The miss
--------

``electrical`` failed on slew at SS, in both modes, on two pins of one net:

::

    fail slew/func/SS: 2 pins over; worst load_slew28618/A 0.2088 ns (at most 0.2), rebuffer2867/Y 0.2063 ns (at most 0.2)
    fail slew/shift/SS: 2 pins over; worst load_slew28618/A 0.2088 ns (at most 0.2), rebuffer2867/Y 0.2063 ns (at most 0.2)

The net carries ``scan_mode`` to the select input of the core_clk test clock
mux: ``scan_mode`` feeds four repair buffers, the last of them an RVT INVx1
at (158, 9) µm, which drives about 130 µm of wire to a BUFx4f beside the
mux at (235, 190) µm. ``scan_mode`` is held by case analysis in each mode,
so the flow's timing propagates a constant there and sees no slew at all
(0 ps at ``rebuffer2867/Y`` in a session of the layout tool). With the case
analysis lifted, the same session reads 218.4 ps at ``load_slew28618/A``.
The fourth run had the same class of fault near its bar (193.8 ps at a scan
enable pin). The fix is a repair of the nets behind ``scan_mode`` and
``scan_en`` with their case analysis lifted, which needs the top's layout and
whole run again. The row ``fhrx:electrical:slew/*/SS`` in signoff/pending
holds the miss; it was written after the run, so the run's verdict is FAIL
and not OPEN.

Before and after
----------------

Sign-off figures of the fourth whole run (runs/2026-12-21-top-signoff4.rst)
and of the partition's run of runs/2026-12-20-port-signoff2.rst, against
this run. Rows marked "own" come from our own checks on each layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Bar
     - Before
     - After
   * - Top port skew, func SS, core_clk
     - 50 ps
     - 46.5 ps (``u_sym.frame_scaled_q[10]``)
     - 26.8 ps (``u_drain.request_tag[0]``)
   * - Top data slew, func SS
     - 200 ps
     - 193.8 ps (scan enable pin)
     - 208.8 ps (``scan_mode`` net, miss)
   * - Top fanout
     - 32
     - 32 (logic inverter)
     - 32 (clock tree root buffer ``clkbuf_0__016320_``); logic at most 28
   * - Top clock slew, func TT
     - 60 ps
     - 53.6 ps (divider clock pin)
     - 53.9 ps (divider clock pin)
   * - Top hold WNS, FF, func / shift
     - 0
     - +10.6 / +9.9 ps
     - +11.0 / +11.0 ps
   * - Top setup WNS, func SS
     - 0
     - +44.9 ps
     - +28.5 ps
   * - Top static IR drop, VDD / VSS
     - 1.5%
     - 0.57% / 0.59%
     - 1.06% / 0.92%
   * - Block power on the workload, TT
     -
     - 144.39 mW (power check alone, with the partition's run beside it)
     - 144.45 mW
   * - Top placed cells
     -
     - 71,325
     - 75,284
   * - Partition port skew, func SS, core_clk
     - 50 ps
     - 48.0 ps (F2 register at a scan port)
     - 8.9 ps
   * - Partition data slew, func SS
     - 200 ps
     - 191 ps
     - 163.6 ps
   * - Partition fanout
     - 32
     - 32 (clock leaf)
     - 28
   * - Partition clock slew, func TT
     - 60 ps
     - 29.6 ps
     - 41.8 ps
   * - Partition setup / hold WNS, func SS / FF
     - 0
     - +111.7 / +11.2 ps
     - +64.6 / +11.2 ps
   * - Partition utilization (own)
     - 58%
     - 57.4%
     - 57.9%
   * - Partition power, IR drop
     - 0.5% IR
     - 5.908 mW, 0.10%
     - 5.871 mW, 0.091%
   * - Flat core_clk insertion / skew, SS (own)
     - 595 / 100 ps
     - 561.0 / 75.5 ps
     - 577.3 / 77.6 ps
   * - cfg_clk against core_clk at the top's flops, SS (own, flat)
     - plan 50 ps
     - +124.8 ps
     - -23.8 ps
   * - Flat setup / hold WNS, func SS / FF (own)
     - 0
     - +27.2 / +10.6 ps
     - +22.9 / +5.8 ps
   * - Flat hold WNS, shift FF (own)
     - 0
     - +10.0 ps
     - +6.3 ps
   * - Bank arbiter offsets, SS (own)
     - +60 ± 15 ps
     - +52.6 to +68.2 ps
     - +35.6 to +70.0 ps (miss)
   * - Hold buffers, partition / top (own)
     - 8% / 10%
     - 5.55% / 5.73%
     - 5.49% / 6.43%

The ``scan_mode`` slew and the arbiter offsets are new misses of this
layout. The top's clock tree still has a root buffer with 32 sinks, because
the top's placement, and with it the tree, keeps sign-off's own fanout
limit. Flat hold at FF fell to +5.8 ps, inside the 4 to 6 ps by which a
partition's hold reads worse in flat timing than alone. The IR drop rose
from 0.57% to 1.06% on VDD. Its worst point is again a buffer of a tracker
bitmap chain, now at (140.5, 215.2) µm; we have not traced why it rose. It
stays under the bar with 0.44 points to spare. The balance of cfg_clk and core_clk, open since the first
run, now meets the plan. The divider's repeaters moved cfg_clk earlier, and
core_clk came later, at 539.1 against 506.6 ps mean arrival at SS. Its row
is gone from signoff/pending.

Our own checks
--------------

Every own check of ``make signoff`` ran after the two whole runs:

- scan shift through all 4 chains of the partition and all 36 of the top
  (``make port-scan-sim``, ``top-scan-sim``), and the four-state check with
  0 of 15 control outputs unknown, each with its damaged case rejected;
- offsets: the partition's F2 group at +46.1 to +49.3 ps (plan +50) passed,
  and the top failed on the bank arbiter group (above), with the SRAM clocks
  at -89.1 to -77.2 ps and the tracker bitmap at -54.3 to -38.1 ps inside
  their bounds; ``make skew-schedule`` failed on the same group;
- area: hold buffers 5.49% and 6.43%, SLVT 0.8% and 1.6%, partition
  utilization 57.9%, widest plain channel 5.67 µm, all passed;
- flat timing of both levels in both modes at SS and FF passed, with
  core_clk insertion 577.3 ps, skew 77.6 ps, cfg_clk insertion 191.6 ps and
  rx_clk at most 10.2 ps of skew and 162.4 ps of insertion;
- ``make mutant-proof`` proved survivors 94 and 104 again, and
  ``make cell-budget`` counted 274,996 placed cells;
- the hand-off views of both levels were built, and their timing models
  matched the netlists within 5 ps or 5% at SS, TT and FF (worst 4.1 ps,
  setup at ``re_grid_ready`` of the partition at SS).

What failed or went unchecked
-----------------------------

- The top's ``electrical`` check and our bank arbiter offsets, above. A trial
  of the arbiter retune on a copy of the layout is the only check of its fix.
- The hand-off timing models were compared with timing of their own level
  only, not with the flat timing of both levels.
- The layout picture ``runs/fhrx_route.png`` is of this layout.

CI from a clean clone with an empty HOME passed on commit 86a456d in
1,246 s, beside the top's whole run, and on commit 89b2f0c, the last commit
that changes what CI runs, in 924 s.
