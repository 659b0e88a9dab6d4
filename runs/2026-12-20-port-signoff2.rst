Port partition sign-off, second layout
======================================

Two whole runs of ``signoff run signoff/fhrx_port.toml`` on the layout of
``runs/2026-12-20-port-route2.rst`` (skew schedule, 57.4% utilization), each
with ``-j 4`` and ``--out build/signoff/fhrx_port``. The first failed only
``record``: its core, die and setup figures had moved from those of the
first layout (core area 6,960.8 against 6,121.3 µm², setup slack +111.7
against +80.7 ps). The partition's rows in runs/signoff.csv were written from
that run's report, and the second run, on the same layout, settings and
RTL, gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 272 s
    PASS  crossings    9 of 9 items passed, 521 s
    PASS  equiv        5 of 5 items passed, 744 s
    PASS  rtl          6 of 6 items passed, 860 s
    PASS  routing      6 of 6 items passed, 947 s
    PASS  grid         7 of 7 items passed, 1200 s
    PASS  power        4 of 4 items passed, 1325 s
    PASS  electrical   19 of 19 items passed, 1433 s
    PASS  parasitics   3 of 3 items passed, 1433 s
    PASS  corners      11 of 11 items passed, 1434 s
    PASS  slack        36 of 36 items passed, 1436 s
    PASS  constrained  19 of 19 items passed, 1862 s
    PASS  exceptions   3 of 3 items passed, 1862 s
    PASS  clocks       13 of 13 items passed, 1862 s
    PASS  sdc          21 of 21 items passed, 1863 s
    PASS  coverage     3 of 3 items passed, 1955 s
    PASS  bench        15 of 15 items passed, 1956 s
    PASS  ir           2 of 2 items passed, 2043 s
    PASS  gatesim      22 of 22 items passed, 2427 s
    PASS  drc          3 of 3 items passed, 2443 s
    PASS  mutants      2 of 2 items passed, 2730 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fhrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The second run took 46 minutes beside the top's sign-off. Its figures:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS / TT / FF
     - +111.7 / +202.2 / +248.8 ps
     - +31.9 / +18.6 / +11.2 ps
   * - shift, SS / FF
     - +1,848.0 / +2,004.2 ps
     - +31.9 / +11.2 ps

Clock skew at registers on port paths 58.7 ps, port skew 48.0 ps, clock slew
29.6 ps at typical, static IR drop 0.096% (0.673 mV), power 5.91 mW on the
workload, 0 judged DRC markers (23,890 markers in the rules that stock blocks
break too), router violations 0, coverage 98.3% of lines and 96.1% of
branches, mutants 86.7% of all and 70.0% of control. The clock skew figure
counts the F2 registers, scheduled 50 ps late; the unscheduled registers
spread over about 16 ps (``runs/2026-12-20-flat.rst``).
