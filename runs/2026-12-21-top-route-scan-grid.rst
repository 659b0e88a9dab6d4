Top level: scan chain ends, the cfg_clk divider and a denser supply grid
=========================================================================

The top's third whole sign-off run (``runs/2026-12-21-top-signoff3.rst``)
failed on two causes in the layout of commit 95ed02d: a scan chain that ended
on a register with a scheduled clock offset, and static IR drop. The runs
recorded here mend both in the flow and carry the top from the floorplan to
GDS again (``make top-place top-final``, 12 threads, about 12 minutes for
the top). A whole sign-off run on the layout of commit 12e22ec was cut off
by a shutdown of the machine before its end; its finished checks are in
``runs/2026-12-21-top-signoff4.rst``. An ECO on the routed database
(``runs/2026-12-21-top-input-eco.rst``) then changed the masters of 75 hold
buffers, and that layout is the one of the fourth whole sign-off run.

Causes and fixes
----------------

Scan chain ends. The scan stitch put the registers with a scheduled clock
offset at the end of the last core_clk chain, so the bank arbiter register
``u_xbar.bank_wdata[345]`` (+60 ps) drove ``scan_out[34]``. The functional
constraints bound the scan ports, so sign-off counted it among the port
registers, 58.7 ps after their mean. The stitch now gives each pattern of
``SCAN_OWN_SEGMENTS`` a segment of its own, closes the chain with the four
plain registers nearest to the last scheduled one (``SCAN_PLAIN_TAIL``), and
moves any chain boundary to a place with plain registers on both sides
(``flow/common/scan_stitch.tcl``). The top's floorplan check now fails a
chain that starts or ends on a scheduled register, and rejects a damaged
copy whose last register of chain 34 is renamed into the bank arbiter group
(``tests/cases/fhrx_top_scan_scheduled_end.tcl``). The partition does not
set the tail, and its placement came out bit for bit the same, so its
routed layout and views (commit f274037) stand.

IR drop. Sign-off feeds each rail at its M9 pin shapes, which were the 12
M9 straps of each rail, 43.2 µm apart. Its solver's file of node voltages
from the third run showed an average drop of 1.15 mV and a worst of
11.5 mV on VDD and 12.3 mV on VSS, in clusters: the rows in the channels
between the two banks of a pair (x = 280 to 290 and 340 to 350 µm, both bank
rows), and the partition column at x = 70 µm (8.5 to 8.7 mV). In a pair
channel the rows begin 2 µm from the bank, and the core grid's M5 strap
nearest that edge falls into the bank's halo and is cut, so those rails
were fed from one end only, over up to 10.4 µm of M1 and M2, with clock
buffers among their loads. Across the die the current ran up to 21.6 µm
along the M8 straps (1.6 µm wide, 0.40 ohm a square in sign-off) and then
up to 21.6 µm along the M7 straps to reach the logic between two pins. The
grid now has M5 straps every 5.4 µm and M8 and M9 straps every 10.8 µm
(``flow/fhrx/pdn.tcl``); M8 and M9 carry no signals, and each M9 strap is a
supply pin: 46 on VDD and 47 on VSS, against 12 each.

The cfg_clk divider. The first layout with the new stitch left one hold
path of -258.8 ps at SS (-165.5 ps at FF) in the flow's own report:
``u_clocks.divider_q`` is clocked from the core_clk root, about 300 ps ahead
of the registers, and as a scan register its output, the divided clock,
also fed the next register's scan input, ``u_regs.part_wdata[29]``. The
repair inserted nothing on that clock net and reported the endpoint
unrepaired; in the layout before, the same link had four hold buffers. The scan swap now keeps the
registers that ``SCAN_KEEP_PLAIN`` names plain, as it keeps synchronizer
stages, and the top names the divider (``flow/common/scan_swap.tcl``,
``flow/fhrx/config.mk``). In shift mode the cfg_clk mux takes scan_clk, so
the divider drives nothing that is tested. That first layout was not
signed off; a whole sign-off run on it was stopped within minutes.

Results
-------

Figures from ``make top-route-report`` (extracted wires, 5% OCV, both
corners in one session), ``make offsets-fhrx``, ``make area-fhrx`` and
``make top-scan-sim`` on the layout of commit 12e22ec, against those of the
layout of commit 95ed02d (``runs/2026-12-20-top-route-eco.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 95ed02d
     - 12e22ec
   * - func setup WNS, SS / FF
     - +45.8 / +231.4 ps
     - +6.0 / +227.5 ps
   * - func hold WNS, SS / FF
     - +22.7 / +10.9 ps
     - +34.0 / +10.6 ps
   * - shift setup WNS, SS / FF
     - +830.4 / +1,824.4 ps
     - +1,137.7 / +1,958.0 ps
   * - shift hold WNS, SS / FF
     - +22.7 / +10.2 ps
     - +33.8 / +10.6 ps
   * - core_clk mean arrival at SS
     - 519.3 ps
     - 504.7 ps
   * - cfg_clk mean arrival at SS
     - 677.4 ps
     - 637.1 ps
   * - cfg_clk registers after core_clk's, mean at SS
     - 158 ps
     - 132 ps
   * - SRAM clock pins at SS (plan -80 ps)
     - -86.0 to -73.0 ps
     - -86.3 to -75.0 ps
   * - bank arbiter (plan +60 ps)
     - +49.1 to +72.8 ps
     - +52.6 to +68.2 ps
   * - tracker bitmap (plan -40 ps)
     - -52.1 to -39.2 ps
     - -50.9 to -37.5 ps
   * - hold buffers
     - 9,293, 5.75%
     - 9,199, 5.73%
   * - cells without taps
     - 72,196
     - 71,349
   * - SLVT share
     - 1.2%
     - 1.1%
   * - widest plain channel
     - 5.67 µm
     - 5.67 µm

The least setup slack at SS is now on the symbol-timing inputs, as before:
``sym_subframe[0]`` to ``u_sym.subframe_scaled_q[1]`` with +7.1 ps in a
session with the slow corner alone. The input budget counts from a
reference register at 539.5 ps, the capturing register is clocked at
504.3 ps, and the path carries about 220 ps of hold buffers, set against
the input's minimum delay of 0.

The flow's repair after routing ended at setup +5.5 ps and hold +10.6 ps on
its own extraction, with 0 router violations and 5 tracks of overflow at
global route. The scan shift simulation passed through all 36 chains of the
top, 4 of its own and 32 through its partitions (9,792 cycles), and rejected its damaged
link. Hold buffers by group: scan links 131.0 µm², level boundary
44.7 µm², 2:1 paths 11.8 µm², neighbours of scheduled flops 136.5 µm², other
short paths 294.0 µm², 618.1 µm² in all.

The picture ``runs/fhrx_route.png`` is of this layout.
