Top level sign-off, first whole run
===================================

``signoff run signoff/fhrx.toml -j 10 --out build/signoff/fhrx`` on the
top's fourth layout (``runs/2026-12-20-top-route.rst``), with the
partition's views and GDS of its second layout, started at 14:31 and was
still running when this record was written at 17:06, after two and a
half hours: the checks that read the timing sessions' audits (clocks, sdc,
constrained, exceptions), power, IR drop, levels, goals and record had not
reported. The DRC deck ran on 562 of the die's 2,808 windows, as the
command draws them. Checks finished by then:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 211 s
    PASS  size         2 of 2 items passed, 211 s
    PASS  structure    7 of 7 items passed, 234 s
    PASS  bench        23 of 23 items passed, 311 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  equiv        6 of 6 items passed, 424 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      22 of 22 items passed, 880 s
    PASS  rtl          7 of 7 items passed, 1012 s
    PASS  mutants      2 of 2 items passed, 1281 s
    PASS  crossings    7 of 7 items passed, 1460 s
    PASS  grid         7 of 7 items passed, 2334 s
    PASS  placement    4 of 4 items passed, 2400 s
    PASS  lvs          7 of 7 items passed, 5104 s
    FAIL  electrical   14 of 19 items passed, 7909 s
    PASS  parasitics   3 of 3 items passed, 7913 s
    FAIL  slack        41 of 42 items passed, 7917 s
    PASS  corners      11 of 11 items passed, 7917 s
    PASS  drc          3 of 3 items passed, 8990 s

The timing sessions that had ended by then wrote these worst slacks (the
least slack over each session's setup and hold reports):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +41.8 ps
     - +31.2 ps
   * - func, TT
     - +172.0 ps
     - +19.2 ps
   * - func, FF
     - +233.1 ps
     - +10.3 ps
   * - shift, SS
     - +826.2 ps
     - +28.5 ps
   * - shift, TT
     - +1461.4 ps
     - +8.8 ps
   * - shift, FF
     - +1822.1 ps
     - -4.8 ps

Two misses fail the checks slack and electrical. In shift mode at FF the path from
``scan_in[35]`` to the SI pin of ``u_regs.prb_count_q[0]``, the first
register of the cfg_clk chain, misses hold by 4.8 ps; the flow's own report
on its own extraction had +10.6 ps there, and the port budget's reference
register differs between the two. The select input A2 of the core_clk test
clock mux has a slew of 314 ps at SS and 225 ps at TT against 200 ps: the clock
tree stage moved the mux from beside the pins to the middle of the die
(225, 204 µm), and its INVx1 stayed beside the pins, about 195 µm away.
Both stand in signoff/pending, with the record of the top's figures, which
no whole run has written yet.

Two earlier whole runs were stopped. One, on the third top layout, passed
the function and logic checks but for crossings, whose reset synchronizers
were not yet listed in signoff/fhrx.toml, and its timing reports showed
slews of up to 370 ps at the divider and the cfg_clk mux, which the
repeaters of the fourth layout mended. The other, on this layout with the
constraints before commit 1fe6fc4, was stopped after its function and logic
checks, when the early run showed the bound on ``cfg_clk_out`` that matched
no path and the missing clock limits of the shift-mode rx_clk branches.
