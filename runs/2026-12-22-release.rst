Release 1.0 check
=================

The release check of Firecrest-FHRX 1.0: ``make signoff`` once, on the
release commit b8d8925, in a fresh clone with ``build/`` a link to a new, empty
cache folder. It built both levels from the checkout to GDS, ran the
sign-off command's whole run on each level with ``--record`` at ``-j 14``,
then our own checks, and last the hand-off views of both levels with their
timing-model checks. The machine was a new one of the same kind: no file
of an earlier build was on it.

What the release commit changes since the clean run
---------------------------------------------------

The clean sign-off run (runs/2026-12-21-signoff-clean.rst) was made on
commit 86a456d. The commits between it and b8d8925 change:

- The top's route repair (commit 5cb3599). After routing, the SRAM clock
  ECO now retunes the bank arbiter chains as well as the SRAM clock pins:
  for each chain it sizes the last driver to the mean miss of the chain's
  pins against the plan. The nets that carry ``scan_mode`` and ``scan_en``
  are then repaired for slew with their case analysis lifted, routed
  again incrementally, and the case analysis restored
  (``flow/fhrx/case_net_repair.tcl``). The clean run's top failed only on
  the slew of the ``scan_mode`` net, and its bank arbiter group missed
  its plan; these are the fixes for both.
- The hand-off (commits b1b186a, 5316064, 2e57c41, c35b3e0, b8d8925): the
  partition's and the top's timing models are compared with flat timing
  as well as with their own netlists (``make handoff-models-flat``), and
  the SPEF and timing models are written from the parasitics that sign-off
  extracted, not from the layout tool's own extraction.
- signoff/pending, the README, the plan's cell count, the cell budget
  script's classes, the skew schedule document and the run records.

The partition's layout is not changed by any of them.

How it was run
--------------

::

    git clone <the repository> fhrx-rel && cd fhrx-rel    # at b8d8925
    ln -s <a new, empty cache folder> build
    make signoff

``make signoff`` started at 01:23:13 UTC and ended at 04:09:43 UTC with
exit status 0 (2 h 46 min). The layouts of both levels took 7 minutes, the
partition's whole run 8 minutes, the top's whole run 8,150 s (2 h 16 min),
our own checks 10 minutes and the hand-off views with their checks
6 minutes. The thread counts are those that the Makefile pins.

Synthesis and layout gave, on a new machine, the same layouts bit for bit
as before: the top's DEF has md5 47de3957, that of the trial layout of
commit 5cb3599 that slack and electrical were checked on, and the
partition's DEF has md5 0744499e, that of the clean run.

Verdicts
--------

::

    SIGNOFF PASS fhrx_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fhrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels are signed off. ``lock`` is not applicable in a fresh clone
outside the project's workspace, because the reference copy of the locked
limits is not beside it. The limits files of b8d8925 are those of the
working checkout, where ``signoff lock`` gave ``LOCK PASS`` (0 of 2 locked
files missing or changed) on the same day. In the clean run, where the
lock was compared, the partition had 27 checks passed; the one more is
``lock``.

The top's checks, in the order they reported:

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no reference copy of the locked limits beside the clone; nothing was compared)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 91 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  bench        23 of 23 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 176 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          7 of 7 items passed, 354 s
    PASS  crossings    7 of 7 items passed, 358 s
    PASS  gatesim      22 of 22 items passed, 379 s
    PASS  placement    4 of 4 items passed, 383 s
    PASS  mutants      2 of 2 items passed, 646 s
    PASS  grid         7 of 7 items passed, 906 s
    PASS  macros       11 of 11 items passed, 1071 s
    PASS  power        12 of 12 items passed, 2550 s
    PASS  lvs          7 of 7 items passed, 2850 s
    PASS  drc          3 of 3 items passed, 3188 s
    PASS  ir           2 of 2 items passed, 4780 s
    PASS  parasitics   3 of 3 items passed, 5039 s
    PASS  electrical   19 of 19 items passed, 5039 s
    PASS  slack        42 of 42 items passed, 5041 s
    PASS  corners      11 of 11 items passed, 5041 s
    PASS  exceptions   3 of 3 items passed, 6814 s
    PASS  constrained  19 of 19 items passed, 6815 s
    PASS  clocks       13 of 13 items passed, 6815 s
    PASS  sdc          29 of 29 items passed, 6816 s
    PASS  routing      5 of 5 items passed, 8143 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Excerpts of the top's items that were failing or near their bars in the
clean run:

::

    pass  slew/func/SS: 0 pins over; worst rebuffer2744/A 0.1627 ns (at most 0.2)
    pass  slew/shift/SS: 0 pins over; worst rebuffer2744/A 0.1627 ns (at most 0.2)
    pass  fanout/func/SS: 0 pins over; worst clkbuf_0__016320_/Y 32 (at most 32)
    pass  setup/func/SS: 0.0218 ns (at least 0), drain_req_valid to u_drain.request_prb[1]$_DFFE_PP_/D
    pass  hold/func/FF: 0.011005 ns (at least 0), u_drain.drain_data[2]$_SDFF_PP0_/QN to u_drain.drain_data[9]$_SDFF_PP0_/SI
    pass  setup/shift/SS: 0.97375 ns (at least 0), scan_en to u_port0/scan_en
    pass  slew/func/TT: 53.883 ps (at most 60), u_clocks.divider_q$_DFF_P_/CLK; 0 of 14060 pins over
    pass  port_skew/func/SS/core_clk: 0.027164 ns (at most 0.05), u_drain.request_tag[0]$_DFFE_PP_/CLK at 0.5123, mean 0.5395; 0 of 168 port registers over
    pass  drop/VDD: 1.0634 % (at most 1.5), 7.44 mV at skew_tracker_bitmap_19142 (140.535, 215.19)
    pass  die_area_um2: 2.7307e+05 (at most 2.731e+05)
    pass  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass  control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

The worst data slew, 208.8 ps on the ``scan_mode`` net in the clean run, is
now 162.7 ps at a data pin elsewhere. The case net repair of the route stage
took the ``scan_mode`` and ``scan_en`` nets from 218.4 ps to 164.3 ps at SS
in its own timing (the route stage's log). The partition's run gave the
same figures as in the clean run, its layout being the same; its mutant
bars are 86.7% of all (26 of 30) and 70.0% of control mutants (14 of 20),
the second at its bar.

Our own checks
--------------

Every one of them passed, and each damaged-input case was rejected:

::

    port-scan-sim      SCAN SHIFT PASS: 4 chains, 5184 cycles; damaged link rejected
    top-scan-sim       SCAN SHIFT PASS: 36 chains, 9792 cycles; damaged link rejected
    four-state         FOUR STATE PASS: 15 control outputs and scan_out over 4000 core cycles, 0 unknown; reset removed, rejected
    offsets-fhrx_port  sequence_loop +46.1 / +47.6 / +49.3 ps at SS (plan +50)
    offsets-fhrx       sram_clock -89.1 / -81.5 / -77.3; bank_arbiter +51.5 / +62.6 / +70.0; tracker_bitmap -54.3 / -45.7 / -38.1 ps at SS
    offsets-case       2 damaged schedules rejected
    skew-schedule      Skew schedule: 0 failures; endpoint table written
    skew-schedule-case 2 damaged schedules rejected
    area-fhrx_port     SLVT 0.8%, utilization 57.9% (at most 58%), hold buffers 5.49% (under 8%)
    area-fhrx          SLVT 1.7%, hold buffers 6.39% (under 10%), widest plain channel 5.67 um (at most 12)
    area-case          6 damaged inputs rejected
    flat-timing        func SS, func FF, shift SS, shift FF: PASS
    flat-case          4 damaged constraints or schedules rejected
    mutant-proof       survivors 94 and 104 PROVED; 2 damaged mutants refuted
    cell-budget        274,868 placed cells (8 x 24,964 + 75,156)
    cell-budget-case   2 damaged netlists rejected

The offset check prints the SRAM clock group's latest pin as -77.3 ps, the
skew schedule's table as -77.2 ps; both round the same arrival.

Flat timing, worst slack over every clock group of the mode (ps):

::

    func SS   setup +18.4 (core_clk)      hold +31.0 (core_clk)
    func FF   setup +237.6 (core_clk)     hold +5.7 (core_clk)
    shift SS  setup +977.1 (scan_clk)     hold +30.6 (scan_clk)
    shift FF  setup +1,823.9 (scan_rx_clk7), +1,893.7 on scan_clk   hold +6.0 (scan_clk)
    core_clk insertion 577.3 ps (limit 595), skew 77.6 ps (limit 100)
    cfg_clk insertion 191.6 ps (limit 420), 23.8 ps before core_clk at the top's flops
    rx_clk insertion at most 162.6 ps (limit 350, u_port5), skew 10.2 ps (limit 80)

Hand-off views and timing models
--------------------------------

``make handoff`` built the views of both levels into
``build/handoff/<level>/``. Each manifest names commit b8d8925 and the tree
as "clean but for the records that make signoff rewrites:
doc/skew_schedule_endpoints.csv runs/signoff.csv", the two files that the
run itself wrote. The scan chain files traced 4 chains of the partition and
36 of the top, with 0 problems. The top's GDS has every master that its DEF
places, with the SRAM bank an empty cell, as listed.

::

    handoff-models             fhrx_port 54 figures, worst 4.1 ps (setup at re_grid_ready, TT); fhrx 48 figures, worst 0.9 ps
    handoff-models-cases       2 damaged models rejected
    handoff-models-flat        fhrx_port against u_port0 and u_port7 flat: 108 figures, worst 7.2 ps (clock to output at cfg_ack, SS);
                               fhrx against the top flat: 48 figures, worst 0.9 ps
                               "Timing models match flat timing within 5 ps or 5% at the flat slews and loads"
    handoff-models-flat-cases  2 damaged models rejected (one per level)

The partition's models give every clock-to-output figure 2.5 to 7.2 ps
later than flat timing, and setup and hold within 3.4 ps. The figure
nearest its bound is the fast model's latest clock to output at
``cfg_ack`` of ``u_port0``: 7.0 ps over flat, against a bound of 7.7 ps.
The row ``partition_model_flat`` of signoff/pending, which held two misses
of this check with the views written from the layout tool's own
extraction, is closed by this run, whose views were written from the
parasitics that sign-off extracted (commit c35b3e0).

The figures of the README against the run
-----------------------------------------

Every figure of the README's status table at b8d8925, against this run.
"Same" means equal to the README's last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - README at b8d8925
     - Release check
   * - Partition setup WNS, func, SS / TT / FF
     - +64.6 / +176.8 / +231.0 ps
     - same
   * - Partition hold WNS, func, SS / TT / FF
     - +32.5 / +18.7 / +11.2 ps
     - same
   * - Partition setup / hold, shift, SS / FF
     - +1,831.8 / +11.2 ps
     - same
   * - Top setup WNS, func, SS / TT / FF
     - +28.5 / +167.9 / +238.9 ps (clean run; +21.8 at SS in the trial)
     - +21.8 / +173.7 / +241.0 ps
   * - Top hold WNS, func, SS / TT / FF
     - +34.4 / +20.0 / +11.0 ps
     - same
   * - Top shift setup, SS / TT / FF; hold
     - +973.2 / +1,568.9 / +1,826.5; +34.4 / +20.0 / +11.0 ps
     - +973.8 / +1,568.0 / +1,826.4; hold same
   * - Data slew, partition / top, SS
     - 163.6 / 208.8 ps (open)
     - 163.6 / 162.7 ps (the trial's figure)
   * - Fanout, partition / top
     - 28 / 32
     - same
   * - Clock slew, TT
     - 41.8 / 53.9 ps
     - same
   * - Port register skew, SS
     - 8.9 / 26.8 ps
     - 8.9 / 27.2 ps
   * - Flat timing, func, SS / FF
     - setup +22.9 / +235.3, hold +30.4 / +5.8 ps
     - setup +18.4 / +237.6, hold +31.0 / +5.7 ps
   * - Flat timing, shift, SS / FF
     - setup +977.2 / +1,894.0, hold +31.1 / +6.3 ps
     - setup +977.1 / +1,823.9 (+1,893.7 on scan_clk), hold +30.6 / +6.0 ps
   * - core_clk insertion and skew
     - 577.3 / 77.6 ps
     - same
   * - cfg_clk insertion, against core_clk
     - 191.6 ps, 23.8 ps earlier
     - same
   * - rx_clk skew and insertion
     - 10.2 / 162.4 ps
     - 10.2 / 162.6 ps (u_port5)
   * - Offsets, F2 / SRAM / tracker
     - +46.1..+49.3 / -89.1..-77.2 / -54.3..-38.1 ps
     - same
   * - Offsets, bank arbiter
     - +35.6..+70.0 ps (open; +51.5..+70.0 in the trial)
     - +51.5..+70.0 ps
   * - Hold buffers, partition / top
     - 5.49% / 6.43%
     - 5.49% / 6.39%
   * - SLVT share, partition / top
     - 0.8% / 1.6%
     - 0.8% / 1.7%
   * - Partition utilization; top plain channels
     - 57.9%; 5.67 µm
     - same
   * - Die area, partition / top
     - 7,347.4 / 273,072.6 µm²
     - same
   * - Static IR drop, partition / top
     - 0.091% / 1.06% VDD, 0.92% VSS
     - same
   * - Power on the workload, TT
     - 5.87 mW a partition; 144.45 mW for the block
     - 5.87 mW; 144.46 mW
   * - DRC and LVS
     - clean
     - same
   * - Placed cells, both levels
     - 274,996 (8 x 24,964 + 75,284)
     - 274,868 (8 x 24,964 + 75,156)
   * - Cells at synthesis, partition / top's own
     - 19,340 (19,007); 46,044 (45,455)
     - same
   * - Bench, workload, drain latency, partition to bank
     - 11 of 11; 2.000 REs a cycle, 0 lost; 7; 4 cycles
     - 11 of 11 at each level; 2.000, 0 lost; max drain latency 7 in every run's summary; the bound of 5 cycles to the bank write held (its assertion did not fire; the run prints no figure for it)
   * - Gate-level runs
     - 22 of 22 at each level
     - same
   * - Mutants, partition / top
     - 86.7% and 70.0%; 29/30 and 16/20
     - same
   * - Survivors 94 and 104
     - proved equivalent
     - same (``make mutant-proof``)
   * - Coverage, partition / top
     - 98.3% and 96.1%; 98.8% and 97.1%
     - same
   * - Scan shift; four-state
     - 4 and 36 chains; 0 of 15 unknown
     - same
   * - Hand-off models against their netlists
     - worst 4.1 ps / 0.9 ps
     - same

Every figure that differs was changed by the top's new route repair
(commit 5cb3599), or is one that the README quoted from a trial on the same
layout. None comes from a partition figure, whose layout is unchanged.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of b8d8925 with an empty HOME passed on this
machine (exit 0, 1,398 s), run while the release check's top run was going
on beside it.

What stays open
---------------

signoff/pending after this run holds three rows: the total placed cell
count, now 274,868 against the estimate of about 202,000 (the plan's Cell
count corrects the planned size to about 275,000; its breakdown there is
from the clean run's layout, 128 cells more at the top); and the mutant
survivors 108, 10 and 103, argued and not proved. The rows of the clean
run's two top misses (the ``scan_mode`` slew and the bank arbiter offsets)
were taken out at commit 03abb8c, ahead of this run, and this run confirms
both fixes. The row ``partition_model_flat`` is taken out after this run.

Near their bars, with margin under 10%: the top's clock root buffer at a
fanout of 32 (limit 32), the divider's clock slew at 53.9 ps of 60 at TT,
the tracker bitmap group 0.7 ps inside its 15 ps, the partition's
utilization at 57.9% of 58%, the partition's control mutants at 70.0% of
70%, the top's die area at 273,072.6 of 273,100 µm², and the fast
partition model at ``cfg_ack``, 7.0 ps over flat against 7.7 ps.

After the release notes were written, ``.ci/run`` from a fresh clone of
commit ad48f5c (README, integration notes, skew schedule and run records
on top of b8d8925) with an empty HOME passed again, alone on the machine
(exit 0, 917 s). The commit that adds this paragraph changes only this
record.
