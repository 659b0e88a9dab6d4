Top level sign-off, second whole run
====================================

``signoff run signoff/fhrx.toml --record -j 14 --out build/signoff/fhrx`` on
the top's seventh layout with its port buffers mended (commit 95ed02d,
``runs/2026-12-20-top-route-eco.rst``), with the partition's views and GDS of
its second layout, whose own whole run passed
(``runs/2026-12-20-port-signoff2.rst``). The run started at 20:27.
When this record was written at 23:26 it was still running: the audits of
the timing sessions (clocks, sdc, constrained, exceptions), IR drop,
routing, macros, levels, goals and record had not reported. No check had
failed. The checks finished by then:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 189 s
    PASS  structure    7 of 7 items passed, 197 s
    PASS  design       14 of 14 items passed, 213 s
    PASS  bench        23 of 23 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  coverage     3 of 3 items passed, 327 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      22 of 22 items passed, 658 s
    PASS  rtl          7 of 7 items passed, 802 s
    PASS  mutants      2 of 2 items passed, 1186 s
    PASS  placement    4 of 4 items passed, 1236 s
    PASS  lvs          7 of 7 items passed, 3226 s
    PASS  crossings    7 of 7 items passed, 4118 s
    PASS  grid         7 of 7 items passed, 4815 s
    PASS  drc          3 of 3 items passed, 6939 s
    PASS  electrical   19 of 19 items passed, 9198 s
    PASS  parasitics   3 of 3 items passed, 9202 s
    PASS  slack        42 of 42 items passed, 9207 s
    PASS  corners      11 of 11 items passed, 9208 s
    PASS  power        12 of 12 items passed, 9841 s

The timing sessions' reports give these worst slacks (the least slack over
each session's setup and hold reports):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS / TT / FF
     - +44.1 / +166.3 / +229.0 ps
     - +21.9 / +19.4 / +10.4 ps
   * - shift, SS / TT / FF
     - +850.2 / +1,477.8 / +1,805.1 ps
     - +21.9 / +19.4 / +9.3 ps

Every slew, capacitance and fanout report is empty at every corner. The
first whole run's two misses are closed: the core_clk mux's select input
(314 ps of slew at SS before) and the hold path from ``scan_in[35]`` at FF
in shift mode (-4.8 ps before). LVS traces the GDS's metal and vias to the
cells' pins (the kit has no LVS deck), and DRC judges 562 windows of the
die. The mutant draw leaves survivors 10, 94, 103, 104 and 108, as in the
first run; they stand in signoff/pending with the reasons why no test
catches them.

A first run on the seventh layout before its port buffers were mended
(``--out build/signoff/fhrx_r7``, stopped after its timing checks) failed
electrical on ``s_axil_bready`` and ``s_axil_rready``, which met logic with
no buffer between. That is what the port buffer step mends.

The run was stopped at landing, before IR drop, routing, macros, the audits
of the timing sessions, levels, goals and record had reported. The third
whole run on the same layout and views (``runs/2026-12-21-top-signoff3.rst``)
covers them.
