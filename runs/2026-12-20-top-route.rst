Top level from placement to GDS
===============================

These runs took the top ``fhrx`` from its placement against the routed
partition's LEF and SS view through the clock tree, repair at SS and FF, global
and detailed routing, fillers and the GDS merge with the partition's layout
(``make top-final``, settings in ``flow/fhrx/config_route.mk``). The partition
views come from ``make port-views``, one session of the layout tool for each corner. On
this machine the top takes about ten minutes from synthesis to GDS with eight
threads. Figures below are from ``make top-route-report`` (extracted wires,
5% OCV, both corners) and ``make area-fhrx`` unless a line says otherwise.

First run: clock pin in the corner
----------------------------------

The first run reached the GDS with the clock pins at the south-west corner and
the divider of ``cfg_clk`` left in the ``core_clk`` tree as an ordinary sink.
Its clock tree was the problem:

- The tree builder routed the root 1,000 µm from the corner pin to the far
  corner, and with every other branch balanced to it the top's registers saw
  ``core_clk`` at 645 to 671 ps at SS. It also delayed the tree by up to
  276 ps to spare hold cells into a later tree (CTS-0957).
- The divider was clocked at 596 ps like any register, so the ``cfg_clk``
  registers came about 460 ps after the ``core_clk`` registers. The 2:1 path
  from ``u_regs.request_addr_q[9]`` to ``u_regs.answer_data_q[1]`` missed
  setup by 206.7 ps, and the core-to-cfg paths needed hold buffers.
- 20,575 hold buffers took 13.31% of the top's cell area, against 10%.

Trials at the clock-tree stage on the placed database (scratch sessions, the
same tree options, arrivals at SS with estimated wires) sorted the causes:

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk registers
     - cfg_clk registers
     - partition pins
   * - as the flow
     - 583 to 640 ps
     - 1,266 ps
     - 449 ps
   * - cfg_clk tree not delayed
     - 583 to 640 ps
     - 1,076 ps
     - 449 ps
   * - and the divider clocked from the root
     - 584 to 699 ps
     - 878 ps
     - 466 ps
   * - and no copies of the clock mux
     - 737 ps (mean)
     - 913 ps
     - 565 ps

Copies of the test clock mux let the tree spread from the corner sooner, so
they stay. The corner pin, not the tree's options, set the insertion.

Second run: clock pins in the middle of the south edge
------------------------------------------------------

Fixes, each from the paths above:

- ``core_clk`` and ``scan_clk`` stand within 10 µm of the middle of the south
  edge (``flow/fhrx/pins.tcl``).
- The divider is left out of the tree and clocked from the tree's root, the
  output of the ``core_clk`` test clock mux, after the tree is built
  (``flow/fhrx/pre_cts.tcl`` and ``post_cts.tcl``). The ``cfg_clk`` tree is
  no longer delayed behind ``core_clk`` (``tools/route.mk``).
- From the clock tree on, hold repair may use the HB1xp67 to HB4xp67 cells,
  which give about twice the delay of a BUFx2 for 1.4 times its area
  (``flow/common/asap7.mk``).

``core_clk`` registers of the top now see 550 ps on average at SS and
``cfg_clk`` registers 583 ps, 33 ps apart, within the plan's 50 ps. Setup and
hold are met in both modes at both corners, and hold buffers fell to 8.76%.

Flat timing of the first run (``make flat-timing`` on its netlists) showed a
fault that neither level sees alone: in shift mode ``scan_clk`` reached each
partition's ``rx_clk`` pin from its port at about 52 ps, but its ``core_clk``
pin through the tree at about 400 ps, and the paths between the two domains
inside each partition missed hold by up to 602.8 ps at SS. The third run
takes each test clock mux's ``scan_clk`` input where its partner domain is
clocked: the ``cfg_clk`` mux at the root and each ``rx_clk`` mux at its
partition's ``core_clk`` pin. The logic is unchanged, since the muxes pass
that input only in shift mode, where those nets carry ``scan_clk``.

Results of the third run
------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +54.4 ps
     - +33.7 ps
   * - func, FF
     - +252.3 ps
     - +10.9 ps
   * - shift, SS
     - +338.9 ps
     - +27.1 ps
   * - shift, FF
     - +1,567.4 ps
     - +10.9 ps

TNS is 0 everywhere. Hold buffers by group (``make area-fhrx``):

.. list-table::
   :header-rows: 1

   * - Group
     - Buffers
     - Area
   * - SRAM inputs
     - 392
     - 24.0 µm²
   * - scan chain links
     - 9,842
     - 597.8 µm²
   * - level boundary
     - 699
     - 40.8 µm²
   * - 2:1 paths
     - 341
     - 26.7 µm²
   * - neighbours of scheduled flops
     - 9
     - 0.5 µm²
   * - other short paths
     - 4,117
     - 296.9 µm²
   * - total
     - 15,400
     - 986.7 µm², 8.76% of 11,264 µm²

The scan links take ten times the plan's estimate. Consecutive flops of a
chain often hang under different clock gates, whose branches differ by up to
55 ps at FF, and the short Q-to-SI wire then needs one or two hold cells. Of
the other short paths, 2,863 buffers (218.7 µm²) feed partition inputs, most
of them ``mac*`` inputs: the top has no register on ``rx_clk``, so their
minimum delay counts from the clock edge at the port, while the partition
captures them about 210 ps later.

The third run's hookup had a cost of its own: each rx_clk mux's test input,
taken from the partition's core_clk net, hung on a wire of about 115 µm back
to the mux, with slews of up to 340 ps by the placement estimate, and the
wires from the root to the divider and the ``cfg_clk`` mux reached 1,057 ps
(370 ps in the sign-off's extraction). The rx_clk muxes therefore keep scan_clk from the port, and in
shift mode each rx_clk branch is a generated clock of its own
(``constraints/fhrx_shift.sdc``), whose crossings inside the partitions flat
timing bounds as in the functional mode (``constraints/fhrx_flat_shift.sdc``).
The ``cfg_clk`` mux keeps its test input at the root, and the new wires from
the root to the divider and that mux get repeaters (``repair_clock_nets``),
which removed their slew misses of up to 370 ps.

Fourth run: skew schedule and scan order by clock gate
------------------------------------------------------

This run, on the partition routed at 51% (``runs/2026-12-20-port-route2.rst``),
added the skew schedule in the clock-tree stage of both levels
(``flow/common/skew_schedule.tcl``) and orders the top's chains so that the
registers behind one clock gate follow each other
(``SCAN_GROUP_BY_GATE`` in ``flow/fhrx/config.mk``). Its layout is the one
signed off in ``runs/2026-12-20-top-signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - func setup WNS, SS / FF
     - +54.4 / +252.3 ps
     - +45.5 / +235.0 ps (cfg_clk +12.7 ps at SS)
   * - func hold WNS, SS / FF
     - +33.7 / +10.9 ps
     - +31.9 / +10.9 ps
   * - shift setup / hold WNS at SS
     - +338.9 / +27.1 ps
     - +810.6 / +31.9 ps
   * - shift hold WNS at FF
     - +10.9 ps
     - +10.6 ps
   * - core_clk registers at SS, mean
     - 550.3 ps
     - 518.1 ps
   * - cfg_clk registers at SS, mean
     - 582.9 ps
     - 679.1 ps
   * - hold buffers
     - 15,400, 8.76%
     - 10,310, 6.45%
   * - of them on scan links
     - 9,842, 597.8 µm²
     - 1,830, 110.1 µm²
   * - of them at SRAM inputs
     - 392, 24.0 µm²
     - 0
   * - cells without taps
     - 77,938
     - 73,259

Hold buffers by group in the fourth run: SRAM inputs 0, scan links
110.1 µm², level boundary 148.1 µm², 2:1 paths 16.5 µm², neighbours of
scheduled flops 136.8 µm², other short paths 293.0 µm² (195.4 µm² of it
at partition inputs), 704.4 µm² in all, 6.45% of 10,923.9 µm².

Two figures moved the wrong way. The repeaters from the root to the divider
delay ``cfg_clk``, whose registers now come 161 ps after the ``core_clk``
registers at SS, against the plan's 50 ps. The 2:1 paths hold with 16.5 µm²
of hold cells, within the plan's 22 µm², but the setup slack of the
``cfg_clk`` group fell to +12.7 ps. The divider and the ``cfg_clk`` mux sit
near the ``cfg_clk`` registers in the north band, about 600 µm from the root
in the middle of the south edge, and that wire sets the delay.

The skew schedule was tuned on placement estimates, within 7.5 ps of every
plan at SS. After routing, ``make offsets-fhrx`` measures the SRAM clock
pins at -73.0 to -110.5 ps against -80 ps: eight of sixteen are more than
15 ps early. Routing made the ``core_clk`` registers 49 ps earlier on
average, while the repeater chains that carry the SRAM clocks changed less.
The bank arbiter (49.7 to 74.0 ps against 60 ps) and the tracker bitmap
(-53.0 to -39.8 ps against -40 ps) stay within 15 ps. Retuning the SRAM
chains on the routed database, as an ECO stage, is the next step.
