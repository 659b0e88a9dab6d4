Port partition from placement to GDS
====================================

This run took the placed ``fhrx_port`` (``make port-place``, core_clk +54.9 ps
at SS on ideal clocks) through the clock tree, timing and hold repair at SS
and FF, global and detailed routing, fillers and the GDS, and then through the
whole sign-off once. The stages are ``make port-cts``, ``port-grt``,
``port-route``, ``port-final`` and ``port-signoff``, with the settings in
``flow/fhrx_port/config_route.mk``. The placement stages and their results are
unchanged. From the clock tree to the GDS the flow takes about a minute and
a half, and the sign-off took 19 min 42 s with ``-j 8``.

Results
-------

Timing is from the sign-off run, on extracted wires with 5% OCV. Every slack
item passed, so no mode or corner has a negative TNS.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS 0.63 V 100 C
     - +80.7 ps
     - +33.8 ps
   * - func, TT
     - +194.1 ps
     - +19.6 ps
   * - func, FF
     - +242.4 ps
     - +11.3 ps
   * - shift, SS
     - +1,890.6 ps
     - +33.8 ps
   * - shift, TT
     - +1,975.7 ps
     - +19.6 ps
   * - shift, FF
     - +2,020.6 ps
     - +11.3 ps

The clock figures come from ``make port-route-report``, which takes the
latency of each register's clock pin midway between early and late, as the
port budgets do.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (mean)
     - Spread at SS
     - Insertion at FF (mean)
     - Target
   * - core_clk, 3,459 registers
     - 152.5 to 164.1 ps (156.2)
     - 11.6 ps
     - 86.3 to 93.5 ps (90.4)
     - skew 100 ps
   * - rx_clk, 2,348 registers
     - 154.5 to 165.8 ps (161.8)
     - 11.3 ps
     - 87.8 to 95.9 ps (93.1)
     - skew 80 ps, insertion 350 ps
   * - scan_clk (shift), 5,807 registers
     - 152.5 to 165.8 ps (158.5)
     - 13.3 ps
     - 86.3 to 95.9 ps (91.5)
     - none

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Placed cells (sign-off count, without fillers)
     - 24,652
     -
   * - Cell area, without and with taps
     - 3,975.2 um2, 3,999.2 um2
     -
   * - Utilization
     - 65.3%
     - 58%
   * - Hold buffers
     - 3,127, 222.5 um2, 5.6% of the cell area
     - under 8%
   * - SLVT share
     - 1.1% (260 cells)
     - at most 28%
   * - Clock tree cells
     - 403 buffers (BUFx4, x8 and x12), all LVT
     - LVT
   * - Clock-pin slew at TT
     - 29.9 ps
     - 60 ps
   * - Global route overflow
     - none
     -
   * - Router violations, DRC markers judged
     - 0, 0
     - 0
   * - Wire length, M2 to M6 (nothing above M6)
     - 104,305 um
     - M1 to M6
   * - Power at the workload, IR drop
     - 5.88 mW, 0.73 mV (0.10%)
     - drop 0.5%

The sign-off verdict and the slack lines::

   PASS  slack        36 of 36 items passed, 163 s
   PASS  clocks       13 of 13 items passed, 441 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  drc          3 of 3 items passed, 975 s
           note: 25228 markers lie in 13 rules that stock blocks break too, and are not judged
   FAIL  gatesim      0 of 22 items passed, 927 s
   FAIL  structure    5 of 6 items passed, 50 s
   FAIL  crossings    2 of 4 items passed, 165 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.080686 hold_slack_ns=0.011306 ...
   SIGNOFF FAIL fhrx_port (not signed off): 23 passed; failed: gatesim, structure, crossings, record;
     not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup WNS at SS
     - Worst hold
     - Cell area with taps
   * - Placement, ideal clocks
     - +54.9 ps
     - -5.7 ps (scan_clk)
     - 3,705.8 um2
   * - Global route, estimated wires
     - +66.4 ps
     - +10.0 ps at FF (func)
     - 3,980.2 um2
   * - Routed, before repair on extracted wires
     - +73.2 ps
     - +5.9 ps at FF (func), -33.3 ps (shift)
     - 3,980.2 um2
   * - Routed and repaired (sign-off)
     - +80.7 ps
     - +11.3 ps at FF (both modes)
     - 3,999.2 um2

Port budgets after the tree
---------------------------

The port delays count from the mean clock arrival at the registers, which the
SDC finds only once the tree exists. The flow's own timing repair after the
tree is therefore skipped. A hook reads the functional SDC again with
``clock_tree_built`` set and repairs setup and hold at both corners. Before
reading it, the hook removes the old port delays, so that no delay is left
counting from the ideal clock edge. Every one of the 296 input delays in the
written SDC then carries a reference pin.

Clock wires are estimated as M5 (``set_wire_rc -clock -layer M5``). The tree
is bounded at 50 ps of skew and 60 ps of slew at the registers. Each clock
spreads over less than 12 ps, and their means lie 6 ps apart at SS. ``scan_en`` has a buffer tree of 401 nets
and 5,802 enable pins, with at most 28 pins on a net.

Hold after routing
------------------

On extracted wires the first routed layout kept +5.9 ps of hold at FF in the
functional mode, less than the 10 ps that the repair before routing aimed at.
The estimates put the trees at about 170 ps at SS where extraction gives about
158 ps, and not by the same amount at every register.

Shift mode missed hold by 33.3 ps, because the flow times only the functional
mode. There ``scan_en`` is held at 0, so the one enable pin that ``scan_en``
reached without a buffer (``u_out.re_data[21]``) was never seen, and the
crossings between rx_clk and core_clk carry no hold check. In shift mode both
clock pins carry scan_clk, and the pointer synchronizers' first stages missed
hold by up to 3.5 ps. From our report in shift mode at FF, on a routed layout
repaired in the functional mode only::

   u_out.re_data[21]$_DFFE_PP_/SE                          112.04   89.34  -22.71 (VIOLATED)
   u_cdc.u_read_pointer_sync.meta_q[1]$_DFF_P_/D            122.52  119.04   -3.48 (VIOLATED)

The fix is a repair after detailed routing on extracted wires, with both
modes loaded at SS and FF and a hold margin of 10 ps. It routes the changed
nets again and extracts once more. It added about 400 hold buffers and
resized about 500 cells, and setup at SS stayed at +73 ps in our own report
(+80.7 ps at sign-off). We keep 10 ps of hold in hand because hold inside a
partition reads a few ps worse in flat timing.

Fillers
-------

The fillers are placed after detailed routing, so decap cells are left out of
``FILL_CELLS``, because their metal can break spacing to wires that are
already there. Only the LVT fillers are used.

Failing items
-------------

Every failing item has a row in ``signoff/pending``. None comes from the
layout.

- gatesim, all 22 items. The synthesized netlist fails as the routed one
  does, from the second random start and from all ones. At 1,000 ps the
  lane queue assertion of ``grid_xbar.sv`` (line 196) sees a push into a
  full queue. The bench passes on the RTL, and the other two random starts
  pass.
- structure:unread_input. No cell reads 12 inputs (``cfg_wdata[20]`` and
  up), and none is listed as allowed.
- crossings:unlisted/func and unlisted/shift. The settings list no crossing
  scheme yet, so all 4,564 crossings in the functional mode and the 4 reset
  crossings in shift mode are unlisted.
- record:run. ``runs/signoff.csv`` has no row for the partition. This run was
  made without ``--record``.

Open and unchecked
------------------

Utilization is 65.3% against the target of 58%. The core was sized for 58%
of the synthesized area with scan flops, placement repair brought it to
60.5%, and the tree and hold buffers add about 5%. Only a larger core at the
floorplan can bring it back, and that changes what placement produces, which
we kept unchanged in this run.

The skew schedule was not built. The tree is balanced, and the F2 registers of
the flow table do not get their planned 50 ps of delay yet. The partition's
core_clk insertion is 156 ps at SS, not the 250 ps that the plan estimates, so
the top must feed the partition's clock pin about 440 ps after its own pin to
keep 595 ps at the flops.

Hold at FF is 11.3 ps, just above the margin. The shift-mode repair exists
only after detailed routing, so the global route stage still judges the
functional mode alone. Hold across the hierarchy was not checked. The
equivalence proof of the routed netlist was not run, apart from the sign-off's
own equiv and rtl checks, which passed in the functional mode.
