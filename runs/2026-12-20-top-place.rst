Top level through placement
===========================

This was the first run of the top ``fhrx`` through synthesis, the floorplan,
the scan swap and stitch, and placement (``make top-place top-report
top-picture``, 4 threads). The netlist came from the RTL as it stood at 06:33,
with 66,029 cells and 15,892 registers, the partitions as black boxes. The
partitions were placed from the stand-in abstract (113.02 x 56.70 um, pins on
their planned sides, 420 ps on ``core_clk`` and 3,508 ps on the MAC stream at
the pins), and the banks from the kit's typical-only view, so every timing
figure here is an estimate. Timing is at SS with 5% OCV derates, on placement
estimates and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 504.20 x 484.38 um, 499.88 x 480.06 um
   * - Channels between partitions, pair channels, gaps between pairs
     - 3.78 um, 18.01 um, 3.97 um
   * - Placed cells (without taps)
     - 111,941 (85,931)
   * - Cell area without macros, taps included
     - 12,936 um2
   * - Rows filled
     - 11.1%
   * - Vt mix (RVT, LVT, SLVT)
     - 74.2%, 22.9%, 2.8%
   * - core_clk setup WNS / TNS
     - -20.6 ps / -84.5 ps (11 endpoints)
   * - cfg_clk, cfg_clk_out, rx_clk0 to rx_clk7 setup WNS
     - +340 ps, +478 ps, +69 ps or more
   * - Worst hold, ideal clocks
     - +11.1 ps (rx_clk1, rx_clk2), +30.4 ps (core_clk), +38.3 ps (cfg_clk)
   * - Global placement overflow
     - 0.0987
   * - Trial global route, M2 to M7
     - 8.66% of the resources used, 40 overflowing edges
   * - Scan chains
     - 5,242, 5,242 and 5,243 registers on core_clk, 149 on cfg_clk

Both flow checks (func and shift), the top's floorplan and scan check, and
both damaged cases in ``tests/cases`` gave the expected results.

Channels under taps
-------------------

The first placement stopped in detailed placement::

   [WARNING DPL-9532] 7556 of them are fixed and lie under a placement blockage,
   first PHY_EDGE_ROW_192_4_Left_6718.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The plain channels then were 5.94 um between partitions and 6 um between
bank pair columns, covered by hard placement blockages. Rows survived in them
beside the 2 um row halos, and the tap step put taps and endcaps on those
rows, under the blockages. We now keep every plain channel inside the row
halos (2 um across, 3 um upright) with 3.78 um between partitions and 4 um
between pair columns, so those channels get no rows at all and the blockages
are gone.

The forwarded clock port
------------------------

``check_setup`` reported ``cfg_clk_out`` as an unconstrained endpoint in both
modes. A false path did not clear it. An output delay against ``cfg_clk``
did, but the generated clock has its source at that port, so the check
compared the clock with itself and failed hold by the 10 ps uncertainty. The
port is now bounded by ``set_max_delay`` to one period of its clock, with the
reason in the SDC.

Failing paths
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Scan port budget in func
     - core_clk WNS / TNS
     - Failing endpoints
   * - First complete placement
     - 20% of the period
     - -150.9 ps / -1,514 ps
     - 98
   * - This run
     - 10% of the period
     - -20.6 ps / -84.5 ps
     - 11

In the first complete run the worst paths ran from ``scan_in`` at the south
edge to the scan pins of ``u_port0`` at the north, about 480 um of wire
behind a 200 ps input delay. Those ports carry no data in the functional
mode, so their budget is now 10% of the period of their chain's clock. The
11 endpoints that still fail are:

- ``u_port7/cfg_ack`` to ``u_regs.answer_data_q`` (8, worst -11.5 ps),
- ``u_xbar.late_pending`` to itself (2, -20.6 ps),
- ``u_port6/ev_valid`` to ``u_tracker.batch_q`` (1, -6.1 ps).

The first and third cross about 400 um from a southern partition in one
cycle, with logic in front of the first register, because the register
bridge and the tracker take the partition outputs directly. The floorplan
expects an event register and register bus copies in the spine level with
each partition, and the RTL has neither yet. Timing repair has not run, so
the ``late_pending`` loop may still close without an RTL change.

Not checked
-----------

The placer puts most of the top's logic in the spine beside the partitions
and along the band between the bank rows. The pair channels stay nearly
empty, and the tracker and drain do not lie along the east edge, because
nothing but connectivity guides them. The clock tree, hold repair, routing,
parasitics, the fast corner and the IR drop were not run, and no view of the
real partition was used. The top's own cell count is 66,029 against the
36,000 allowed by the specification's limit.
