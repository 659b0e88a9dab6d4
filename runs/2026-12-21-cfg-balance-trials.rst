cfg_clk against core_clk at the top: three trials
=================================================

The plan wants the top's cfg_clk registers clocked within 50 ps of its
core_clk registers. The routed top of commit 95ed02d has them 158.1 ps
later at SS (677.4 against 519.3 ps mean, ``runs/2026-12-20-top-route-eco.rst``).
Three trials tried to close that on the same placement. Each ran the flow's
clock-tree step (tree, skew schedule, setup and hold repair) in a copy of
the top's work folder, with the scripts in ``flow/fhrx/trials/``; none
changed the flow or the layout that is signed off. Each was judged at the
clock tree with wires estimated from placement, by
``flow/fhrx/trials/cfg_probe.tcl``, which takes the clock arrivals at the
registers from the same procedures that the port budgets use.

Where the time goes (routed top, read with its SPEF at SS, without derates)
---------------------------------------------------------------------------

The core_clk mux sits at (225.0, 203.6) um. The divider is clocked from its
output through two BUFx6f repeaters, 351 um away at (141.6, 470.1), and its
clock pin sees the edge at 263 ps. Clock-to-output, the inverter behind the
divider, a BUFx24 repair buffer and the cfg_clk mux at (15.6, 470.1) bring
the cfg_clk root to 434 ps, and the tree under it adds 205 ps through six
buffer levels for 157 registers. The registers lie in two groups: 38 in the
top left corner, near the configuration port, and 119 in a column at
x = 140 to 151 um, y = 345 to 532 um. The divider's inverted output also
feeds a scan input (``u_regs.part_wdata[29]``) through four hold buffers
near (143, 510), which is one reason the placer keeps the divider there.

Trials
------

Arrivals at SS with placement estimates; core_clk over 13,919 registers,
cfg_clk over 157. The first row is the signed-off layout's own clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk mean
     - cfg_clk mean (range)
     - cfg_clk later by
     - hold buffers after the tree
   * - layout of commit 95ed02d, clock tree
     - 567.8 ps
     - 781.0 ps (777.9 to 784.7)
     - 213.2 ps
     - 3,922
   * - 1: divider, inverter and cfg_clk mux at the sinks' mean location;
       the tree rebuilt by hand as 2 middle and 6 leaf BUFx12 (k-means)
     - 549.6 ps
     - 836.3 ps (804.8 to 904.1)
     - 286.7 ps
     - 3,917
   * - 2: as 1, with the tree builder run again on the cfg_clk net alone,
       clusters of 30 sinks within 80 um
     - 592.1 ps
     - 899.9 ps (894.5 to 902.6)
     - 307.8 ps
     - 4,008
   * - 3: divider, its toggle loop and the cfg_clk mux beside the core_clk
       mux before the tree, so that the cfg_clk tree starts at the root
     - 564.5 ps
     - 3,002.9 ps
     - 2,438.4 ps
     - 5,377

After the tree step's repair, setup WNS at SS stood at +40.8 ps for the
layout's own tree and at +67.8, +45.8 and -2,269.3 ps in trials 1 to 3, by
the repair's last line in each log (wires estimated from placement).

What each showed:

1. The cfg_clk mux, an AO22x2, then drove two middle buffers over 130 um
   (42.9 fF, 274 ps of slew, 123 ps), and each middle buffer drove leaves
   up to 130 um apart (118 ps). Two levels of long wires are slower than
   the tree builder's six levels of short ones.
2. The tree builder made seven levels again (277 to 285 ps), with single
   buffers in line on the long stretches, and the longer wire from the
   core_clk mux to the moved divider loaded the core_clk root (24.5 fF,
   137.7 ps of slew), so the core_clk registers came 24 ps later too.
3. There was no room beside the core_clk mux, which stands in a narrow
   channel: legalization put the moved cells 195 um away at (218, 8). The
   divider's inverter, an INVx1, then drove the scan link's repair buffers
   back near (150, 470) (90.5 fF, 1,338 ps of slew), and setup failed by
   2.27 ns. Apart from that, the tree builder's cfg_clk tree from there took
   451.5 to 455.1 ps through eleven levels, which with the divider's
   roughly 130 ps ahead of it lands about 150 ps after core_clk: no better
   than the layout.

Result: the layout of commit 95ed02d keeps the best figure, 158.1 ps after
routing, and the row ``fhrx_cfg_core_balance`` in signoff/pending stays
open. What these runs point to for a next layout: a spot kept free beside
the core_clk mux for the divider loop and the cfg_clk mux, the scan link
from the divider moved to a neighbour in that spot, and a short hand-placed
trunk of large buffers from there to the two register groups, in place of
the tree builder's deep tree. That was not tried here.
