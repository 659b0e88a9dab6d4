Port partition through placement
================================

This was the first run of ``fhrx_port`` on its RTL, through synthesis at the
SS corner, the floorplan, the scan swap and stitch, and placement
(``make port-place``). The netlist came from the RTL as it stood at 06:02, with
20,637 cells and 5,989 registers (3,291 um2). Timing below is at SS with 5% OCV
derates and the clock uncertainties of the SDC, on placement estimates and
ideal clocks, since no clock tree exists yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (without taps)
     - 23,318 (22,474)
   * - Cell area, taps included
     - 3,892 um2
   * - Core
     - 113.29 x 56.70 um
   * - Utilization
     - 60.6%
   * - Vt mix (RVT, LVT, SLVT)
     - 69.2%, 28.8%, 2.0%
   * - core_clk setup WNS / TNS
     - -39.2 ps / -657 ps (26 endpoints)
   * - rx_clk setup WNS / TNS
     - +3,292 ps / 0
   * - scan_clk setup WNS (shift mode)
     - +1,980 ps
   * - Worst hold, ideal clocks
     - +11.4 ps (scan_clk), +15.8 ps (rx_clk), +33.2 ps (core_clk)
   * - Global placement overflow
     - 0.0999
   * - Scan chains
     - 1,207, 1,207 and 1,207 registers on core_clk, 2,328 on rx_clk

The flow check, the floorplan and scan check and both damaged cases in
``tests/cases`` gave the expected results. No slew, capacitance or fan-out
limit is violated.

Failing paths
-------------

Every failing endpoint starts at ``sym_mu`` and ends in ``u_flow``
(``oldest_q``, ``f2_symbol_q``, ``bounds_oldest_sum_q``). The worst one runs
through a chain of full adders::

   550.0  550.0 v input external delay
    17.2  567.2 v sym_mu[0] (in)
    32.9  600.1 v input572/Y (BUFx6f_ASAP7_75t_SL)
    ...
    57.0  958.5 v _33596_/SN (FAx1_ASAP7_75t_SL)
    15.3  973.7 ^ _33597_/Y (OAI22x1_ASAP7_75t_SL)
           934.5   data required time
           -39.2   slack (VIOLATED)

The boundary budget leaves the partition 420 ps after a symbol-time input,
less the register's setup time, and this path takes 424 ps from the port to
the register. Register-to-register paths all meet. The fix
belongs in the RTL: ``sym_tick``, ``sym_current`` and ``sym_mu`` should be
registered at the partition boundary before the window arithmetic. No
constraint was relaxed for it, and the RTL was not changed in this run.

Core size
---------

The scan swap after the floorplan turns 5,949 flops into scan flops, which
adds 434 um2 (13% of the synthesized area). Sized by the flow's own
``CORE_UTILIZATION``, the core counts the plain flops, so the placed partition
lands far above 58%. We now size the core from the netlist with each flop
counted at its scan twin's area. Both runs used the same netlist.

.. list-table::
   :header-rows: 1

   * - Sizing
     - Core (um)
     - Utilization
     - core_clk WNS / TNS
   * - Plain flops (flow default)
     - 106.49 x 53.19
     - 68.6%
     - -34.8 ps / -501 ps
   * - Scan flops
     - 113.29 x 56.70
     - 60.6%
     - -39.2 ps / -657 ps

The denser core is slightly faster on the ``sym_mu`` paths, but the target
is 58%, and the clock tree, hold buffers and timing repair are still to come.

Sign-off early run
------------------

``signoff run signoff/fhrx_port.toml --early`` on the placed DEF passed lock,
placement (taps), exceptions (all 13 match paths) and constrained (19 of 19).
It failed sdc only because ``signoff/fhrx_port.toml`` has no
``[[timing.port]]`` entries yet for the port budgets, drivers and loads that
the SDC sets.

Not checked
-----------

Clock tree, hold repair, routing, parasitics and the fast corner were not
run, so hold and utilization here are not final. Chain 3 holds the whole rx_clk
domain and is nearly twice as long as the others, which sets the shift time.
