Port partition routed with its skew schedule, at 58%
====================================================

The first routed partition (``runs/2026-12-20-port-route.rst``) passed its
whole sign-off, but at 65.3% utilization against the specification's 58%,
and without the skew schedule. This run changed three things and took the
partition again from synthesis to GDS (``make port-final port-views``, about
five minutes with eight threads):

- The core is sized for 51% at synthesis (``CORE_UTILIZATION``). The clock
  tree, repair and about 3,100 hold buffers add 13% to the synthesized area,
  which took the first run from 58% to 65.3%.
- The flow table's F2 registers (the expected-sequence loop, 18 registers)
  are clocked 50 ps late by a chain of delay cells built after the tree
  (``flow/common/skew_schedule.tcl``).
- Those registers form a scan segment of their own (``SCAN_OWN_SEGMENTS``).

Results are from ``make port-route-report``, ``make area-fhrx_port`` and
``make offsets-fhrx_port`` on the routed database (extracted wires, 5% OCV).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - core, µm
     - 113.0 x 56.7 (estimate of the plan)
     - 117.72 x 59.13
   * - utilization after routing
     - 65.3%
     - 57.4%
   * - cells without taps
     - 24,652
     - 24,584
   * - func setup WNS, SS / FF
     - +80.7 / +242.4 ps
     - +107.2 / +250.1 ps
   * - func hold WNS, SS / FF
     - +33.8 / +11.3 ps
     - +32.1 / +11.7 ps
   * - rx_clk hold WNS at FF
     -
     - +11.6 ps
   * - hold buffers
     - 3,127, 5.56%
     - 3,060, 221.5 µm², 5.55%
   * - SLVT share
     - 1.1%
     - 0.7%
   * - core_clk insertion at SS, unscheduled registers
     - 152.5 to 164.1 ps
     - 137.3 to about 150 ps, mean 145.4 ps
   * - rx_clk insertion and spread at SS
     - 161.8 ps, 11.3 ps
     - 166.0 to 177.4 ps, 11.4 ps
   * - F2 registers' offset at SS, plan +50 ps
     - 0
     - +48.2 to +51.5 ps (FF +26.4 to +28.3 ps)

The setup slack grew by 26.5 ps because the priority encoder, the table's
read mux and the bypass from U all end at F2 and gain the 50 ps, as the plan
has it. Hold at FF stays above 10 ps. The whole sign-off of this layout is
in ``runs/2026-12-20-port-signoff2.rst``.
