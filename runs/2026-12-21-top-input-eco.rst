Top level: ECO on the sym_* input paths
=======================================

Flat timing of both levels (``make flat-timing``) on the routed top of
commit 12e22ec, with the netlist and parasitics of a sign-off run on that
layout, missed setup at SS in the functional mode by 1.3 ps, at
``u_sym.subframe_scaled_q[1]`` from the input ``sym_subframe[0]``, while the
top's own constraints gave that path +16.5 ps. That sign-off run was cut off
by a shutdown of the machine before its end (``runs/2026-12-21-top-signoff4.rst``).
This record covers the cause, the ECO stage added to the flow, and the
checks run on the layout that it gives (commit 641cc34), which is the one of
the top's fourth whole sign-off run.

Cause
-----

Read on the rebuilt top with the flow's own extraction (SS, flat, with
``checks/flat_timing.tcl``'s set-up and ``report_checks``; the flow's
extraction is about 9 ps more pessimistic here than sign-off's, -10.7 against
-1.3 ps):

- The flat constraints count the input budget from the clock of the register
  nearest the mean arrival of all 37,398 flops of both levels, a register in
  ``u_port2`` at 557.3 ps (late edge). The top's own constraints count it
  from the mean of the top's own flops, about 20 ps earlier, and the flow's
  repair works against those.
- The path from ``sym_subframe[0]`` carries three hold buffers, HB3xp67 (73.9
  ps), HB4xp67 (112.2 ps) and HB1xp67 (32.6 ps), all RVT, for the input's
  minimum delay of 0: 219 ps of the 358 ps from the port to the register.
- At FF the same endpoint had 64.3 ps of hold slack in flat timing, so the
  buffers hold more than the hold check needs there.
- A first trial that swapped only the buffers to the ``subframe_scaled_q``
  registers (14 buffers) left seven ``frame_scaled_q`` registers at +0.1 to
  +8.4 ps in flat timing on the flow's extraction, so the stage takes every
  ``u_sym`` register, not one path.

The ECO stage
-------------

``flow/fhrx/input_hold_eco.tcl`` runs between the flow's fill step and its
final report (``flow/top_route.mk``, target ``top-final``), on the routed
database with both corners loaded and the wires extracted. For each ``u_sym``
register input with under 60 ps of setup slack at SS in the top's own
constraints, it takes the worst setup path and swaps each hold buffer on it
from RVT to LVT, keeping a swap only while the worst hold check through that
buffer keeps 25 ps at FF. A change between these flavors keeps the footprint
and the pins, so no cell moves and no wire changes; the final report, the
GDS and the views are then written from the changed database. The stage's
log is ``build/fhrx/input_hold_eco.txt``:

::

    setup at SS u_sym.frame_scaled_q[3]$_DFF_P_/D           20.6 ->    72.5 ps
    setup at SS u_sym.subframe_scaled_q[1]$_DFF_P_/D        15.1 ->    34.6 ps
    setup at SS u_sym.subframe_scaled_q[3]$_DFF_P_/D        26.3 ->    44.2 ps
    ...
    25 endpoints under 60 ps of setup slack at SS, 75 hold buffers swapped to LVT

13 swaps were undone because hold at FF through the buffer would have fallen
under 25 ps (the closest: 24.9 ps). The 75 swapped buffers are 19 HB1xp67,
14 HB2xp67, 23 HB3xp67, 16 HB4xp67 and 3 BUFx2. The whole ``make top-final
top-views`` took 2 minutes 26 seconds from the routed database.

Results on the layout of commit 641cc34
---------------------------------------

``signoff run signoff/fhrx.toml --only slack -j 4 --out build/signoff/fhrx-slack``
(46 minutes), worst slack of each kind:

::

    PASS  slack        42 of 42 items passed, 2800 s
    setup/func/SS   0.044941 ns, sym_subframe[0] to u_sym.subframe_scaled_q[1]$_DFF_P_/D
    setup/func/TT   0.17187 ns
    setup/func/FF   0.23947 ns
    hold/func/SS    0.03363 ns, u_tracker.arrival_q[632] to u_tracker.arrival_q[629]/SI
    hold/func/TT    0.018703 ns
    hold/func/FF    0.010608 ns, u_drain.drain_data[44] to u_drain.drain_data[34]/SI
    setup/shift/SS  1.151 ns, scan_en to u_port0/scan_en
    hold/shift/FF   0.009887 ns, u_regs.w_data_q[22] to u_regs.part_wdata[22]/D
    figures: period_ns=1 setup_slack_ns=0.044941 hold_slack_ns=0.009887

The worst setup slack at SS moved from +16.5 ps (the cut-off run on
12e22ec) to +44.9 ps, on the same endpoint, and the worst hold slacks are
those of that run (+10.6 ps func FF, +9.9 ps shift FF), on paths that the
ECO did not touch.

``make flat-timing`` with the netlist and parasitics of that run and the
partition's (``signoff run signoff/fhrx_port.toml --only parasitics --out
build/signoff/fhrx_port``, whose layout is unchanged since commit f274037):

::

    Flat timing func SS: PASS    core_clk setup WNS 27.2 ps, hold WNS 31.9 ps
    Flat timing func FF: PASS    core_clk setup WNS 228.2 ps, hold WNS 10.6 ps
    Flat timing shift SS: PASS
    Flat timing shift FF: PASS
    core_clk insertion 561.0 ps, limit 595 ps
    core_clk skew 75.5 ps, limit 100 ps
    cfg_clk insertion 265.8 ps, limit 420 ps
    rx_clk0 insertion in u_port0 166.4 ps, skew 11.5 ps
    cfg_clk mean arrival against core_clk's at the top's flops: 124.8 ps

``make offsets-fhrx area-fhrx`` on the ECO's database gave the figures of
the layout before it: scheduled offsets SRAM clocks -86.3 to -75.0 ps (plan
-80), bank arbiter +52.6 to +68.2 ps (+60), tracker bitmap -50.9 to -37.5 ps
(-40), all within 15 ps; hold buffers 9,199, 618.1 µm², 5.73% of the cell
area; SLVT 1.1% of 71,325 cells (LVT 16,940, RVT 53,610); widest plain
channel 5.67 µm. The clock tree, placement and wiring are those of commit
12e22ec (``runs/2026-12-21-top-route-scan-grid.rst``), so the layout picture
``runs/fhrx_route.png``, drawn from that layout, shows this one too: the ECO
moved no shape.
