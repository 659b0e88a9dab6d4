Both levels placed, the top on the partition's own abstract
===========================================================

This run took the RTL with 16 flow-table entries through synthesis and
placement at both levels. The partition was synthesized to 19,340 cells with
5,807 registers (3,128.5 um2) and placed with ``make port-place``. Its
abstract then came from ``make port-abstract``: a LEF with M1 to M6 blocked
over the whole block, and a timing view at SS written from the functional
constraints without their driving cells. The top was synthesized to 46,235
cells with 14,060 registers and placed against that abstract with
``make top-place`` (8 threads). Timing is at SS with 5% OCV derates, on
placement estimates and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fhrx_port``
     - ``fhrx``
   * - Placed cells without taps
     - 21,136
     - 61,015 (24 macros, 60,991 cells)
   * - Cell area, taps included
     - 3,705.8 um2
     - 9,887.7 um2 without the macros
   * - Die, core
     - 112.75 x 57.51 um, 110.59 x 55.35 um
     - 503.93 x 500.31 um, 499.61 x 495.99 um
   * - Utilization
     - 60.5%
     - 46.8% with the macros, rows 8.1% full
   * - Vt mix (RVT, LVT, SLVT)
     - 69.3%, 29.4%, 1.3%
     - 72.1%, 26.1%, 1.8%
   * - ``core_clk`` setup WNS / TNS
     - +54.9 ps / 0
     - +64.3 ps / 0
   * - ``cfg_clk`` and ``cfg_clk_out`` setup WNS
     - none at this level
     - +402.3 ps, +402.8 ps
   * - ``rx_clk`` setup WNS
     - +3,232.4 ps
     - +3,394.3 ps or more on all eight
   * - ``scan_clk`` setup WNS (shift mode)
     - +1,980.4 ps
     - +1,101.6 ps
   * - Worst hold, ideal clocks
     - -5.7 ps (``scan_clk``), +11.1 ps (``core_clk``), +14.8 ps (``rx_clk``)
     - +20.1 ps (``core_clk``, ``scan_clk``), +38.6 ps (``cfg_clk``), +53.3 ps (``rx_clk``)
   * - Global placement overflow
     - 0.0999
     - 0.0968
   * - Trial global route, M2 to M7
     - not run
     - 6.66% of the resources used, 5 overflowing edges

From ``make port-report`` and ``make top-report``::

   cells 21960 (without taps 21136), area 3705.8 um2, core 110.59 x 55.35 um, utilization 60.5%
   core_clk   setup worst     54.9 ps  total negative        0.0 ps
   cells 87674 (without taps 61015), area 115954.3 um2, core 499.61 x 495.99 um, utilization 46.8%
   core_clk   setup worst     64.3 ps  total negative        0.0 ps

No TNS is left at either level. Both flow checks, the floorplan and scan
checks and every damaged case in ``tests/cases`` gave the expected results at
both levels, and the placed partition is still proved equal to its RTL
(``make port-equivalence``). The sign-off command's early run on the
partition's DEF passed lock, placement, exceptions, constrained and sdc. The
partition's only hold miss is ``scan_en`` reaching the scan enable of
``u_out.re_data[21]`` straight from its port, which is left to the hold
repair after the clock tree.

The abstract
------------

The first top placement on the new view failed its flow check::

   Warning: There are 16 unconstrained endpoints.
     u_port0/core_rst_n
     u_port0/rx_rst_n
   FAIL: constraints/fhrx_func.sdc: check_setup reports the problems above

The timing view gave both reset pins a setup check against their clocks.
The top bounds its reset ports with ``set_max_delay`` and no clock, and a
check that only unclocked paths reach counts as unconstrained. The view is
now written with the reset pins cut, as the stand-in had them, and the
release stays bounded inside the partition from its own pins. We also keep
``scan_en`` timed in the view, because the top's shift mode times it.

Macro halos
-----------

Our first guide in a bank pair channel stopped global placement, which found
no free row area in it. The macro placer covers each macro with a soft blockage as wide as the
platform's 10 um halo. That closed the 18 um pair channels and the first
10 um of the spine, which is also why the earlier runs left the channels
empty. The top now sets ``MACRO_PLACE_HALO`` to the row halo (2 um and 3 um).

Guides
------

Every guide is a fence in this placer. Its cells stay inside its box and all
other cells are kept out. We tried the floorplan's arrangement first, with
each partition's queues and facing registers in the spine level with it, the
arbiters, write registers and read registers in their pair channel, and the
tracker and drain in the east band. The wires between those places then
fill the cycle:

.. list-table::
   :header-rows: 1

   * - Top run
     - ``core_clk`` WNS / TNS
     - Failing endpoints
   * - First run on the abstract, no guides
     - -57.1 ps / -81.4 ps
     - 3
   * - Spine, pair and east fences over the whole spine and band
     - -1,351.6 ps / -891,069 ps
     - 200 or more
   * - The same in half the spine, with the logic that feeds only a fence inside it
     - -866.2 ps / -148,508 ps
     - 200 or more
   * - The same with setup repair after detailed placement
     - -204.5 ps / -13,598 ps
     - 150
   * - Tracker and drain fenced in the east band alone
     - -678.9 ps / -8,554 ps
     - 171
   * - No guides, macro halo at the row halo
     - -46.0 ps / -72.4 ps
     - 2
   * - Port registers fenced along the east and south edges
     - -12.5 ps / -12.5 ps
     - 1
   * - The same, with the partition's pins spread (this run)
     - +64.3 ps / 0
     - 0

The worst paths of the fenced runs were these, all one cycle:

- ``u_xbar.g_port[1].g_lane[3].entry_data[24]`` to ``u_xbar.bank_wdata[609]``,
  from a spine queue through the 8:1 write mux to a write register in pair 7
  (-866.2 ps, and -182.7 ps after repair),
- ``u_tracker.arrival_q[155]`` to ``u_tracker.g_queue[1].head_q[53]``, from
  the event register beside partition 1 to its queue at the east edge
  (-741.8 ps, and -117.3 ps after repair),
- ``u_sym.count_valid_q`` and ``u_sym.slot_count_q[*]`` to the symbol time
  copies ``u_sym.port_current[*]`` beside the partitions (-1,351.6 ps with
  the full fences, -201.2 ps after repair).

Even with repair they miss by 117 to 205 ps at placement, so the floorplan's
arrangement needs another register stage on each of these paths in the RTL.
We kept only the guides that pay. ``flow/fhrx/guides.tcl`` fences
the registers on the drain and report ports into a 12 um strip along the east
edge (619 cells with their logic), and those on the symbol timing bus into a
6 um strip along the south edge (59 cells). In the first run the worst path
was a report register placed 320 um from its pin::

   u_tracker.rpt_groups[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     53.1
   ...
   rpt_groups[0] (out)                                        577.1
   -57.1   slack (VIOLATED)

With the strips, the long wire moves in front of the port registers, where it
has a full cycle.

Partition pins
--------------

The pin placer packed the partition's 280 east pins at two M4 tracks,
0.096 um, with 226 of them in the top 22 um of the 57.5 um edge and 36 at its
foot. The top's trial route overflowed on 6 edges, all within 8 um of
partition 4's east edge (tightest 108% at 136.8, 212.0 um). The partition now
places its pins with ``-min_distance 0.192``, so they cover the whole edge.
The partition gained 1.8 ps, and one overflowing edge went, but the tightest
spot is still just east of a partition (104% at 136.8, 339.7 um), so the
pins are not the whole cause there. The top's worst path went
from -12.5 ps to +64.3 ps. That path, from ``u_drain.pair_high[14]`` through
the SEC-DED decode to ``u_drain.cnt_ecc_uncorrectable[0]``, lies far from the
partitions and now has 186.9 ps, so we take most of that change for the
placer's variation between runs rather than an effect of the pins.

Not checked
-----------

The clock trees, hold repair, routing, extraction, the fast corner and the
IR drop were not run, and hold here is at ideal clocks. The timing view is at
the slow corner only, with ideal clocks inside the partition, so the top's
boundary paths carry no insertion delay yet. The pair channels and the east
band stay almost empty and the top's logic gathers in the spine and the band
between the bank rows, so the plan's floorplan is not what this placement
shows. The top has 60,991 cells of its own against the 36,000 of the
specification's limit. The early sign-off run of the top still reads the
stand-in LEF.
