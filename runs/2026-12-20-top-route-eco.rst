Top level: clock fixes and the SRAM clock ECO
=============================================

The fourth top run (``runs/2026-12-20-top-route.rst``) left four misses
that its sign-off run and our own checks showed: the slew at the core_clk
test mux's select input, one shift-mode hold path at FF, the SRAM clock
offsets after routing, and the core_clk skew across both levels. The runs
recorded here mend all four in the flow and carry the top from synthesis to
GDS again (``make top-final``, eight to twelve threads, about seven
minutes). The seventh run, of commit c8c0c62, with two port buffers mended
after routing (commit 95ed02d), is the layout of the second whole sign-off
run (``runs/2026-12-20-top-signoff2.rst``). The top was synthesized again
on the way, from the same RTL, and came out at 46,068 cells against 46,235.

Causes and fixes
----------------

The tree builder moves a clock mux that roots a tree to the middle of its
sinks, but leaves the inverter that drives its select input where
placement put it. The core_clk mux ended about 195 µm from its INVx1, and
that wire had 314 ps of slew at SS. The inverter's input is held by case
analysis in both modes, so the flow's repair sees no transition there.
After the tree, each select inverter now goes beside its mux
(``flow/fhrx/post_cts.tcl``).

The partition's timing view gives its clock pin the insertion of its
latest register, which is an F2 register that the partition's schedule
clocks 50 ps late. The tree builder aligned that register with the top's
registers, so the partition's other registers came about 50 ps early and
flat skew reached 109.1 ps. Each partition's core_clk pin now gets a chain
of the partition schedule's largest late offset after the tree
(``flow/fhrx/partition_clock.tcl``). The eight pins moved by +45.4 to
+57.4 ps at SS with two cells each.

The skew schedule is tuned on placement estimates. After routing, the
core_clk registers came 40 ps earlier than estimated and the SRAM chains
53 ps earlier, so the SRAM pins ended 31 ps early. The top's hook after
detailed routing now measures the SRAM clock pins on extraction and pads,
changes or removes a pad ahead of each chain's driver, then reroutes the
touched nets in an incremental session, up to two rounds
(``flow/fhrx/sram_clock_eco.tcl``)::

    SRAM clock ECO: round 1, misses -31.0 to 6.2 ps at SS, worst -31.0 ps
    SRAM clock ECO: round 2, misses -6.0 to 8.6 ps at SS, worst 8.6 ps
    SRAM clock ECO: round 3, misses -6.0 to 7.0 ps at SS, worst 7.0 ps
    SRAM clock ECO: 14 edits in 3 rounds

The flow's sessions hold both corners, so a port budget's reference
register is the one nearest the mean arrival at both, while sign-off picks
it at each corner alone. At FF in shift mode the two were 15.4 ps apart,
and ``scan_in[35]`` held with +10.6 ps in the flow and -4.8 ps at
sign-off. While the repair after routing reads the constraints, each
minimum port delay that counts from a reference register moves by 15 ps
against hold (``tools/top_route_repair.tcl``). The constraints that
sign-off reads are unchanged.

A first sign-off run on the seventh layout failed electrical on two
ports, ``s_axil_bready`` and ``s_axil_rready``, which met their AND gates
with no buffer between. Timing-driven placement had taken out the buffers
that port buffering put there. Putting them back after the clock tree did
not hold: the repair after it removed them again, and with them kept from
repair the run moved the clock slews at the divider to 125 ps at SS by the
flow's extraction. The buffers now go in after the last repair, beside
their pins, with an incremental route of the touched nets
(``flow/fhrx/port_buffers.tcl``). Everything before that step is the
seventh run unchanged, and the figures below hold for both.

Results
-------

Figures from ``make top-route-report`` (extracted wires, 5% OCV),
``make offsets-fhrx``, ``make area-fhrx`` and ``make flat-timing`` on the
second whole sign-off run's netlist and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Seventh run
   * - func setup WNS, SS / FF
     - +45.5 / +235.0 ps
     - +45.8 / +231.4 ps
   * - func hold WNS, SS / FF
     - +31.9 / +10.9 ps
     - +22.7 / +10.9 ps
   * - shift setup WNS, SS / FF
     - +810.6 / +1,567.4 ps
     - +830.4 / +1,824.4 ps
   * - shift hold WNS, SS / FF
     - +31.9 / +10.6 ps
     - +22.7 / +10.2 ps
   * - SRAM clock pins at SS (plan -80 ps)
     - -110.5 to -73.0 ps
     - -86.0 to -73.0 ps
   * - bank arbiter (plan +60 ps)
     - +49.7 to +74.0 ps
     - +49.1 to +72.8 ps
   * - tracker bitmap (plan -40 ps)
     - -53.0 to -39.8 ps
     - -52.1 to -39.2 ps
   * - flat core_clk skew / insertion at SS
     - 109.1 / 570.4 ps
     - 81.8 / 572.1 ps
   * - flat hold WNS at FF, func / shift
     - +10.3 / -20.8 ps
     - +10.4 / +10.4 ps
   * - hold buffers
     - 10,310, 6.45%
     - 9,293, 5.75%
   * - cells without taps
     - 73,259
     - 72,196
   * - cfg_clk registers after core_clk's, mean at SS
     - 161 ps
     - 158 ps

Hold buffers by group in the seventh run: SRAM inputs 0, scan links
112.5 µm², level boundary 69.2 µm², 2:1 paths 13.6 µm², neighbours of
scheduled flops 132.2 µm², other short paths 295.0 µm² (195.5 µm² of it at
partition inputs), 622.4 µm² in all, 5.75% of 10,832.4 µm². SLVT is 1.2%
of the cells, and the widest plain channel stays at 5.67 µm.

Flat timing now meets every session. Its two remaining misses of the
fourth run were the scan-port hold paths at FF, whose budgets count from
registers of both levels in a flat netlist. With the partitions' registers
50 ps later they hold with +10.4 ps. The core_clk registers of the
partitions now lie at 515 to 560 ps and the top's at 490.3 to 572.1 ps.

Still open
----------

The ``cfg_clk`` registers come 158 ps after the ``core_clk`` registers at
SS, against the plan's 50 ps. The 2:1 paths hold with 13.6 µm² of hold
cells, which is what the balance was meant to save, but the balance itself
is missed. Bringing ``cfg_clk`` earlier needs a shorter path from the root
through the divider and a faster ``cfg_clk`` tree (193.5 to 222.2 ps for
157 registers), which no run has tried yet.

The own checks first failed every flat session on one unconstrained
endpoint, ``cfg_clk_out``. Since the bound on that port was dropped, the
timing tool lists the source of the forwarded clock as an endpoint, while
sign-off finds no data path ending there. The flat check and the flow check
now name such a port in a note and count every other endpoint, and each
still rejects a damaged input with ``drain_valid`` left without its output
delay.
