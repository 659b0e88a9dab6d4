Top level sign-off, fourth whole run
====================================

``signoff run signoff/fhrx.toml --record -j 14 --out build/signoff/fhrx`` on
the top's layout of commit 641cc34: the layout of
``runs/2026-12-21-top-route-scan-grid.rst`` (scan chains that end on plain
registers, the cfg_clk divider out of the chains, M9 supply pins every
10.8 µm) with the ECO of ``runs/2026-12-21-top-input-eco.rst`` (75 hold
buffers on the ``sym_*`` input paths from RVT to LVT), against the
partition's views of commit f274037. Every build output was rebuilt from
the checkout on a new machine, in under ten minutes; the top's DEF before
the ECO matched that of commit 12e22ec (md5 4cd84c73). The run started at
11:40 and ended at 14:56, 11,079 s to its last timed check. Its verdict:

::

    SIGNOFF FAIL fhrx (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check, in the order they reported:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 103 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  bench        23 of 23 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 184 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          7 of 7 items passed, 447 s
    PASS  gatesim      22 of 22 items passed, 448 s
    PASS  mutants      2 of 2 items passed, 830 s
    PASS  crossings    7 of 7 items passed, 2330 s
    PASS  drc          3 of 3 items passed, 3756 s
    PASS  electrical   19 of 19 items passed, 4380 s
    PASS  parasitics   3 of 3 items passed, 4383 s
    PASS  slack        42 of 42 items passed, 4389 s
    PASS  corners      11 of 11 items passed, 4390 s
    PASS  lvs          7 of 7 items passed, 4844 s
    PASS  power        12 of 12 items passed, 5236 s
    PASS  placement    4 of 4 items passed, 7125 s
    PASS  exceptions   3 of 3 items passed, 8312 s
    PASS  clocks       13 of 13 items passed, 8312 s
    PASS  constrained  19 of 19 items passed, 8312 s
    PASS  sdc          29 of 29 items passed, 8313 s
    PASS  grid         7 of 7 items passed, 8765 s
    PASS  ir           2 of 2 items passed, 9485 s
    PASS  macros       11 of 11 items passed, 9667 s
    PASS  routing      5 of 5 items passed, 11079 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail fhrx_port: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Worst slack in each mode at SS / TT / FF, from the run's figures; no session
has a negative slack, so total negative slack is 0 in every one:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, ps
     - Hold WNS, ps
   * - func
     - +44.9 / +171.9 / +239.5
     - +33.6 / +18.7 / +10.6
   * - shift
     - +1,151.0 / +1,667.7 / +1,860.8
     - +33.6 / +18.7 / +9.9

The worst setup path at SS is ``sym_subframe[0]`` to
``u_sym.subframe_scaled_q[1]``, the endpoint that the ECO served (+16.5 ps
on the layout before it, in a run that was cut off). The worst hold paths
are scan links: ``u_drain.drain_data[44]`` to ``drain_data[34]``'s scan input
(func, FF) and ``u_regs.w_data_q[22]`` to ``u_regs.part_wdata[22]`` (shift, FF).

Items that the third run failed, and others near their bars:

::

    port_skew/func/SS/core_clk  0.046509 ns (at most 0.05), u_sym.frame_scaled_q[10]$_DFF_P_/CLK at 0.5531, mean 0.5066; 0 of 168 port registers over
    port_skew/func/SS/cfg_clk   0.01589 ns (at most 0.1); 0 of 103 port registers over
    port_skew/shift/SS/scan_clk 0.069381 ns (at most 0.25); 0 of 14043 port registers over
    slew/func/TT                53.628 ps (at most 60), u_clocks.divider_q$_DFF_P_/CLK
    drop/VDD                    0.57 % (at most 1.5), 3.99 mV at skew_tracker_bitmap_18529 (152.226, 169.83)
    drop/VSS                    0.59314 % (at most 1.5), 4.15 mV at clkbuf_4_2__f__016277_ (152.442, 170.1)
    slew/func/SS                0.1938 ns (at most 0.2), u_tracker.arrival_valid_q[4]$_SDFF_PP0_/SE
    fanout/func/SS              32 (at most 32), _049916_/Y

Other figures of the run (report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - DRC violations
     - 0
   * - DRC markers in rules that stock blocks break too
     - 361,295
   * - router violations
     - 0
   * - LVS
     - 0 shorts, 0 of 74,500 nets open
   * - power on the workload at TT, mW
     - 97.129 without the partitions (144.39 with them, below)
   * - placed cells at the top
     - 71,325
   * - synthesized cells at the top, buffers and ties aside
     - 45,455 (46,044 in all)
   * - die width x height, µm
     - 511.056 x 534.330
   * - utilization, %
     - 46.08
   * - clock skew, clock latency, ns
     - 0.310, 0.636
   * - coverage, lines and branches, %
     - 98.84 and 97.09
   * - mutants, all and control, %
     - 96.67 (29 of 30) and 80.0 (16 of 20)

The power figure is 97.1 mW against 144.7 mW in the third run. Each
partition counts with the power of its own whole run ('signoff help
levels'), and this run had none beside it (the miss below): its per-instance
power file (``power/instances.tsv``) gives each ``u_port`` 0 W. After the
partition's whole run, ``signoff run signoff/fhrx.toml --only power -j 8
--out build/signoff/fhrx-power`` (14 minutes) noted "each fhrx_port counts
with the 5.908 mW of its own run" and gave 144.39 mW, the other figures
of the power check unchanged: 97.13 + 8 x 5.908 = 144.39 mW.

The miss
--------

``levels`` needs a whole run of the partition that said PASS on the same
GDS and RTL, under ``build/signoff/fhrx_port``. On this new machine that
folder held only a ``--only parasitics`` run of the partition, made for flat
timing, and not the partition's whole run, whose PASS
(``runs/2026-12-20-port-signoff2.rst``) was made on the earlier machine.
Nothing in the design fails here: the partition's layout and views are
those of commit f274037.

After the run, ``signoff run signoff/fhrx_port.toml -j 14 --out
build/signoff/fhrx_port`` judged the partition whole on this GDS, in 15
minutes:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fhrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

its record check finding all 17 of its figures equal to the partition's
rows in runs/signoff.csv, which were written from the run of
``runs/2026-12-20-port-signoff2.rst``. Then
``signoff run signoff/fhrx.toml --only levels -j 4 --out
build/signoff/fhrx-levels``, with a row ``fhrx:levels:fhrx_port`` put into
signoff/pending for the miss above, gave:

::

    FAIL  levels       1 of 2 items passed, 115 s
            fail pending/fhrx_port: nothing fails under the pending row fhrx:levels:fhrx_port: remove the row

so the partition's item of ``levels`` passes with its whole run beside the
top, and the row was taken out again. The top is signed off only by a whole
run that says SIGNOFF PASS, which needs the partition's whole run first, as
``make signoff`` orders them. That run did not fit in this session.

An earlier run on the layout of commit 12e22ec
----------------------------------------------

A whole run on the layout before the ECO started on the earlier machine and
was cut off, in its last routing tiles, by that machine's shutdown. Its
report and logs were lost with the machine. While it ran, its finished
checks all passed but clocks and ir, which failed only because
signoff/pending still held rows for port skew and IR drop, items that the
layout then met; those rows were taken out before this run. Its worst setup
slack at SS, +16.5 ps, is the one quoted above.
