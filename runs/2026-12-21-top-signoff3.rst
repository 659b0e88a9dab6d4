Top level sign-off, third whole run
===================================

``signoff run signoff/fhrx.toml --record -j 14 --out build/signoff/fhrx``
on the top's seventh layout with its port buffers mended (commit 95ed02d,
``runs/2026-12-20-top-route-eco.rst``), the same layout and partition views
as the second run (``runs/2026-12-20-top-signoff2.rst``), which was stopped
before its last checks. The partition's own whole run passed on those views
(``runs/2026-12-20-port-signoff2.rst``). The run started at 00:05 and ended at
05:21, 18,772 s to its last timed check. Its verdict:

::

    SIGNOFF FAIL fhrx (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every check, in the order they reported:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 198 s
    PASS  structure    7 of 7 items passed, 210 s
    PASS  design       14 of 14 items passed, 212 s
    PASS  bench        23 of 23 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 355 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      22 of 22 items passed, 708 s
    PASS  rtl          7 of 7 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 1048 s
    PASS  placement    4 of 4 items passed, 1280 s
    PASS  grid         7 of 7 items passed, 1822 s
    PASS  crossings    7 of 7 items passed, 2525 s
    PASS  lvs          7 of 7 items passed, 7878 s
    PASS  macros       11 of 11 items passed, 8868 s
    PASS  drc          3 of 3 items passed, 8981 s
    PASS  electrical   19 of 19 items passed, 9463 s
    PASS  parasitics   3 of 3 items passed, 9473 s
    PASS  slack        42 of 42 items passed, 9480 s
    PASS  corners      11 of 11 items passed, 9480 s
    PASS  power        12 of 12 items passed, 10406 s
    PASS  exceptions   3 of 3 items passed, 15526 s
    PASS  constrained  19 of 19 items passed, 15528 s
    FAIL  clocks       12 of 13 items passed, 15528 s
            fail port_skew/func/SS/core_clk: 0.058674 ns (at most 0.05), u_xbar.bank_wdata[345]$_SDFFE_PP0P_/CLK at 0.5825, mean 0.5239; 1 of 168 port registers over
    PASS  sdc          29 of 29 items passed, 15530 s
    FAIL  ir           0 of 2 items passed, 17021 s
            fail drop/VDD: 1.6483 % (at most 1.5), 11.5 mV at clkbuf_leaf_104__016277_ (350.568, 64.53)
            fail drop/VSS: 1.7573 % (at most 1.5), 12.3 mV at skew_sram_clock_19715 (287.55, 378)
    PASS  routing      5 of 5 items passed, 18772 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Worst slack in each mode at SS / TT / FF, from the run's figures; total
negative slack is 0 in every session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, ps
     - Hold WNS, ps
   * - func
     - +44.1 / +166.3 / +229.0
     - +21.9 / +19.4 / +10.4
   * - shift
     - +850.2 / +1,477.8 / +1,805.1
     - +21.9 / +19.4 / +9.3

Other figures of the run (report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - static IR drop, %
     - 1.757
   * - static IR drop, mV
     - 12.301
   * - DRC violations
     - 0
   * - DRC markers in rules that stock blocks break too
     - 219,392
   * - router violations
     - 0
   * - power, mW
     - 144.667
   * - placed cells at the top
     - 72,174
   * - synthesized cells at the top
     - 46,044
   * - die width, um
     - 511.056
   * - die height, um
     - 534.330
   * - utilization, %
     - 46.097
   * - clock skew, ns
     - 0.319
   * - clock latency, ns
     - 0.698

Misses
------

Port skew at SS. The check holds every register on a port path within 5% of
the period of the mean arrival. ``u_xbar.bank_wdata[345]`` belongs to the
bank arbiter group, which the skew schedule clocks 60 ps late, and it is the
last register of scan chain 34: its output drives the SRAM's write data and,
through the same net, ``scan_out[34]``. The functional constraints give the
scan outputs 10% of the period outside, so the register counts as a port
register, and it arrives 58.7 ps after the mean (582.5 against 523.9 ps). It
is 1 of 168 port registers. The scan stitch let a scheduled register end the chain.
The next layout must end each chain on an unscheduled register.

Static IR drop. The run feeds each rail only at its 12 pin shapes on M9 and
finds 1.65% on VDD (11.5 mV at a clock leaf buffer at (350.6, 64.5) um) and
1.76% on VSS (12.3 mV at (287.6, 378.0) um) against 1.5%, at 145 mW. The
worst points lie between the pins. The next layout needs more supply pins on
the M9 straps, or wider M8 and M9 straps.

Both misses need a new layout and a new whole run, which did not fit in
this session. They stand in signoff/pending with these figures.
