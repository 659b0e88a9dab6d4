Firecrest-FHRX integration notes
================================

Firecrest-FHRX is delivered as one hard block, ``fhrx``, for the DU
baseband chip. It takes eight 10GbE MAC receive streams on the west, the
symbol timing bus, clock and test on the south, the AXI4-Lite register slave
on the north, and returns REs and reports to the L1 engines on the east. The
block contains eight placements of the hardened partition ``fhrx_port`` and
sixteen ``fakeram7_2048x39`` banks. The chip sees only the top's pins, but
the partition's views ship with it, because the top's netlist and timing
views refer to it.

These notes are for the layouts of runs/2026-12-24-clock-slew.rst,
built from the RTL of commit b86eab4, which mends four faults of release
1.0 (commit b8d8925), with the flow of commit 57ec0cd for the partition
(the same layout as with commit 4b70ab3) and of commit 4b70ab3 for the top. Each figure below names the run record under ``runs/`` or
the command that made it. Unless a row says otherwise, figures come from
that record: the sign-off runs of both levels and our own checks in
``make signoff``, from a build folder that started empty.

Block and placement
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die, µm
     - Contents
     - Source
   * - ``fhrx``
     - 510.840 x 534.330
     - 8 partitions, 16 banks, 74,374 placed cells, 46.19% utilization
     - runs/2026-12-24-clock-slew.rst
   * - ``fhrx_port``
     - 119.664 x 61.290 (core 117.50 x 59.13)
     - 24,823 placed cells without taps, 57.7% utilization
     - runs/2026-12-24-clock-slew.rst

Inside the top, the partitions stand in one column on the west side, all in
orientation N, with their lower-left corners at x = 18.36 µm, ``u_port0`` at
the north (y = 470.88 µm) and ``u_port7`` at the south (y = 2.16 µm),
66.96 µm apart. The banks form two rows of eight from x = 202.01 µm, with the west bank of
each pair mirrored (FN) so that both face the channel between them. These
places were read from the top's final DEF.

The top has pins on all four sides (``flow/fhrx/pins.tcl``):

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
   * - west
     - ``mack_*``, ``rx_clkk`` and ``rx_rst_nk`` of port k, level with
       partition k and half a micron inside its edges
   * - east
     - ``drain_*``, ``rpt_*``
   * - north
     - ``s_axil_*``, ``cfg_clk_out``, ``cfg_rst_n``
   * - south
     - ``core_clk`` and ``scan_clk`` within 10 µm of the middle of the
       edge; ``sym_*``, ``core_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in*``, ``scan_out*``

The partition's MAC stream, ``rx_clk`` and ``rx_rst_n`` are on its west edge,
and everything on ``core_clk`` (with its clock, reset and scan pins) faces the
top's crossbar spine on its east edge (``flow/fhrx_port/pins.tcl``).

The top routes signals on M1 to M7, and M8 and M9 carry only the supply.
Its LEF (``final/fhrx.lef``) obstructs M1 to M9 over the whole
die, so the chip reaches the block only at its pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup / hold uncertainty
     - Notes
   * - ``core_clk``
     - in
     - 1.000 ns
     - 30 / 10 ps
     - Everything but the MAC sides and the register slave.
   * - ``cfg_clk_out``
     - out
     - 2.000 ns
     - 60 / 10 ps
     - ``core_clk`` divided by 2 inside the block, forwarded to the AXI4-Lite
       master.
   * - ``rx_clk0`` to ``rx_clk7``
     - in
     - 6.400 ns
     - 192 / 10 ps
     - MAC receive clocks, asynchronous to each other and to ``core_clk``.
   * - ``scan_clk``
     - in
     - 5.000 ns
     - 150 / 10 ps
     - Scan shift only, through the test clock muxes into every domain.

``core_clk`` is the clock the chip has to balance. The port budgets below
count from the mean arrival of ``core_clk`` at the block's own port
registers, so the chip's tree must feed the block's ``core_clk`` pin early by
the block's insertion delay, as it would a large group of its own flops.
The plan allows 595 ps from the pin to the flops of both levels. Flat
timing of both levels (``make flat-timing``, with the netlists and
parasitics of the whole sign-off runs) gave at SS:

::

    core_clk insertion 593.1 ps, limit 595 ps
    FAIL: core_clk skew 101.7 ps, over the limit of 100 ps
    cfg_clk insertion 207.1 ps, limit 420 ps
    rx_clk0 insertion in u_port0 158.0 ps, limit 350 ps

The skew misses its limit by 1.7 ps: the latest flops are inside
``u_port0``, whose ``core_clk`` pin the top's tree reaches 40 ps after
that of ``u_port6``. The ``cfg_clk`` registers arrive 0.7 ps after the mean
of the top's ``core_clk`` registers (the plan asks for 50 ps at most).

The top's Liberty views carry the insertion of each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. In
``final/fhrx_slow.lib`` they span 217 to 252 ps and 633 to 668 ps for
``core_clk`` over its slew table. The port budgets count from
the mean arrival, not from either bound. The four scheduled groups of
registers, offset from the rest by up to 80 ps on purpose, do not change
what the chip sees, since none of them is a port register. They are described in Firecrest-FHRX
skew schedule.

``cfg_clk_out`` is a generated clock on its own pin, driven from the
``cfg_clk`` tree. The AXI4-Lite master must run on this clock as it arrives
from the pin. Its inputs and outputs have 1,000 ps outside the block (half the period) at
most, and 0 ps at least, counted from ``cfg_clk_out``
(``constraints/fhrx_func.sdc``).
The divider runs as long as either ``core_rst_n`` or ``cfg_rst_n`` is
released, so the master keeps its clock through a reset of either side
alone. In shift mode the pin carries ``scan_clk``.

Each ``rx_clkk`` comes from the MAC of port k and meets ``core_clk`` only in
that partition's input FIFO, whose crossings are bounded inside the block.
``scan_clk`` reaches every domain only while ``scan_mode`` is 1.

Resets
------

Every reset is active low, asserted asynchronously and released through a
synchronizer of two cleared stages and two plain flops in its own domain
(``rtl/fhrx_reset_sync.sv``). The plain flops have no reset, so a reset
reaches the logic only on edges of its clock. It takes effect at most three
edges after the pin falls, and the logic leaves reset four edges after the
pin rises (Firecrest-FHRX interface, Clocks and resets). ``core_clk`` and
every ``rx_clk`` must therefore run while their resets are held. The register
side's synchronizer clears its two output flops as well, because
``cfg_clk_out`` stops while both ``core_rst_n`` and ``cfg_rst_n`` are held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Effect alone
   * - ``core_rst_n``
     - ``core_clk``
     - All core-side logic, the flow tables and the slot states. Every port's
       input FIFO is emptied. The grid is cleared after release. Register
       accesses to addresses from ``0x0100`` are answered as given in
       Firecrest-FHRX interface, section Registers.
   * - ``cfg_rst_n``
     - ``cfg_clk_out``
     - The AXI4-Lite slave and the configuration registers. Traffic, the
       grid and the flow tables keep running.
   * - ``rx_rst_nk``
     - ``rx_clkk``
     - The MAC side of port k and its input FIFO. Other ports keep running.

The divider that makes ``cfg_clk_out`` is held only while both
``core_rst_n`` and ``cfg_rst_n`` are asserted, and stops a few core cycles
after both are. The register side and the bridge to the core side are held in
reset from the fall of ``cfg_rst_n`` all the same, and take the reset at the
first edge of ``cfg_clk_out`` when it starts again. The testbench and the
four-state check power up as follows:

#. Assert all resets with ``core_clk`` and the ``rx_clk`` clocks running.
#. Hold them for 40 core cycles, then release ``core_rst_n``. ``cfg_clk_out``
   starts.
#. 30 core cycles later, on an edge of ``cfg_clk_out``, release
   ``cfg_rst_n`` and every ``rx_rst_nk``.

After the release of ``core_rst_n`` the top writes the zero codeword to all
2,048 addresses of the sixteen banks in parallel. In the RTL
(``rtl/grid_xbar.sv``) the clear runs for 2,048 cycles from the first edge
at which the synchronized reset is high, and ``re_grid_ready`` rises one
cycle later, about 2,053 core cycles after ``core_rst_n`` rises at the pin.
The testbench fails a run in which ``GRID_READY`` rises before the
2,048-cycle clear has ended.

.. list-table::
   :header-rows: 1

   * - Interface
     - First transfer it accepts
   * - MAC stream k
     - The first frame start after ``re_grid_ready`` has risen, both the
       MAC side and the core side of port k are out of reset, and the port's
       ``PORT_CONTROL.ENABLE`` is set. Beats before it are discarded. After
       ``rx_rst_nk`` rises, the first frame start is the beat after the first
       ``tlast`` (Firecrest-FHRX interface, MAC receive streams), so the MAC's
       first frame after power-up is discarded.
   * - Drain port
     - ``drain_req_ready`` is a register that rises one cycle after the
       top's grid-ready register (``rtl/fhrx_drain.sv``).
   * - AXI4-Lite
     - Four ``cfg_clk_out`` cycles after ``cfg_rst_n`` rises. A core-side
       register access issued after ``core_rst_n`` has risen completes
       normally (Firecrest-FHRX interface, section Registers).
   * - Symbol timing bus
     - Any time. Before the first tick after a core reset every packet is
       early and dropped.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switch and no
second domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Grid
   * - ``fhrx``
     - Every M9 strap, 1.6 µm wide every 10.8 µm: 46 on ``VDD`` and 47 on
       ``VSS`` (runs/2026-12-21-top-route-scan-grid.rst)
     - M1 and M2 rails, M5 straps every 5.4 µm, M6 to M9 every 10.8 µm
       (``flow/fhrx/pdn.tcl``). The banks' M4 rails are reached from M5 and
       M6, and the partitions' M6 pins from M7.
   * - ``fhrx_port``
     - Its M6 straps, every 4.32 µm
     - M1 and M2 rails, M5 straps every 2.16 µm (``flow/fhrx_port/pdn.tcl``)

The chip feeds the M9 pins from its bump array over the block. Sign-off
feeds each rail at those pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Source
   * - Static IR drop, partition
     - 0.5%
     - 0.081%
     - runs/2026-12-24-clock-slew.rst
   * - Static IR drop, top
     - 1.5%
     - 0.56% on ``VDD``, 0.58% on ``VSS``
     - runs/2026-12-24-clock-slew.rst
   * - Power of one partition, workload run at TT
     -
     - 5.84 mW
     - runs/2026-12-24-clock-slew.rst
   * - Power of the block, workload run at TT
     -
     - 144.16 mW, the partitions counted with their own run's power
     - runs/2026-12-24-clock-slew.rst

The workload is the activity of the bench's sustained run
(``+test=workload``).

Test
----

``scan_mode`` and ``scan_en`` are both 0 in functional operation and both 1
in scan shift. ``scan_mode`` is static in each mode. ``scan_en`` is timed in
shift mode, because it switches between shift and capture cycles. In shift
mode the test clock muxes put ``scan_clk`` at the root of every domain, and
``cfg_clk_out`` carries it out.

The block has 36 chains. Chain 4p + c belongs to partition p, and chains 32
to 35 to the top. The lengths below are from the scan stitch's report in the
placement log of each level.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Registers
   * - 4p, 4p + 1, 4p + 2 (each partition)
     - ``core_clk``
     - 1,146, 1,146, 1,147
   * - 4p + 3 (each partition)
     - ``rx_clkp``
     - 2,328
   * - 32, 33, 34
     - ``core_clk``
     - 4,631, 4,631, 4,632
   * - 35
     - ``cfg_clk``
     - 149

The longest chain, 4,632 registers, loads in 23.2 µs at the 200 MHz shift
clock. ``make top-scan-sim`` shifted through all 36 chains of this layout. Shift timing is signed off at
200 MHz with 2,000 ps outside the block for ``scan_in*``, ``scan_en`` and
``scan_out*`` (``constraints/fhrx_shift.sdc``).

Port budgets
------------

Each budget is the largest delay outside the block, counted from the mean
clock arrival at the block's port registers of that clock. Minimum delays
are 0 on every port, so the block meets hold with no delay outside it. The
block is closed with every input driven by a ``BUFx2_ASAP7_75t_L``, every
output loaded with 10 fF, and a 200 ps transition limit
(``constraints/fhrx_electrical.sdc``). Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``mack_*``
     - ``rx_clkk``
     - 2,600
     -
   * - ``sym_*``
     - ``core_clk``
     - 550
     -
   * - ``drain_*``, ``rpt_*``
     - ``core_clk``
     - 450
     - 450
   * - ``s_axil_*``
     - ``cfg_clk_out``
     - 1,000
     - 1,000
   * - ``scan_in``, ``scan_out`` of ``core_clk`` chains (functional mode)
     - ``core_clk``
     - 100
     - 100
   * - ``scan_in``, ``scan_out`` of ``rx_clk`` chains (functional mode)
     - ``rx_clkk``
     - 640
     - 640
   * - ``scan_in[35]``, ``scan_out[35]`` (functional mode)
     - ``cfg_clk``
     - 200
     - 200
   * - ``scan_in*``, ``scan_en``, ``scan_out*`` (shift mode)
     - ``scan_clk``
     - 2,000
     - 2,000

The resets are bounded to one period of the fastest domain they enter
(1,000 ps for ``core_rst_n`` and ``cfg_rst_n``, 6,400 ps for
``rx_rst_n*``, 5,000 ps in shift mode) without clock latency, and are not
checked for hold. In shift mode the functional ports keep their budgets
against ``scan_clk``.

The partition's own budgets, which the chip does not see, split each
boundary path between the levels: 550 ps outside on its east side in both
directions, which leaves 420 ps inside, and 2,700 ps on its MAC inputs
(``constraints/fhrx_port_func.sdc``).

Views and sign-off
------------------

``make handoff`` collects the views of each level into
``build/handoff/<level>/``: GDS, LEF, Liberty at SS, TT and FF
(``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``), the netlist with and
without physical cells, SPEF, the functional and shift SDC, the scan chain
definition and a manifest.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Sign-off
   * - ``fhrx_port``
     - RTL of commit b86eab4
     - SIGNOFF PASS, 27 checks passed (runs/2026-12-24-clock-slew.rst)
   * - ``fhrx``
     - RTL of commit b86eab4
     - SIGNOFF PASS, 29 checks passed (runs/2026-12-24-clock-slew.rst)

Worst slacks of both levels are in the README's status table.

Timing models
-------------

The Liberty views are written one corner a session, from the level's
routed database, the parasitics that sign-off extracted and the functional
constraints (``flow/common/write_abstract.tcl``). Each covers the
functional mode, with ``scan_mode`` held at 0. ``scan_en`` keeps its
checks, because the parent's shift mode times it; the reset pins carry no
checks, and the input drivers of the constraints are left out, since the
parent counts its own. The manifest says the same of each file. Each
level's shift mode is signed off on its own netlist. The top's sign-off
times the partitions, in both modes, through the views that the layout flow
writes beside the partition's layout in the same way, but from the layout
tool's own extraction (``build/fhrx_port/final/``); flat timing of the
whole block, with no views, checks the paths across the boundary in both
modes.

Two checks compare the views with static timing of the same pins, at each
corner, with a tolerance of 5 ps or 5% of the figure, whichever is larger:

- ``make handoff-models`` times each level's netlist with its parasitics
  and then its model in a wrapper with the same ports, under the level's
  functional constraints and electrical SDC, and compares clock to output
  (latest and earliest) at a few outputs, and setup and hold at a few
  inputs, counted from the clock edge at the port. The partition is probed
  at ``re_valid``, ``cfg_ack``, ``re_data[0]`` and ``ev_valid`` (outputs)
  and ``cfg_req``, ``re_credit[0]``, ``sym_tick``, ``re_grid_ready`` and
  ``mac_tvalid`` (inputs); the top at ``drain_valid``, ``drain_data[0]``,
  ``drain_last`` and ``drain_req_ready``, and ``sym_valid``,
  ``drain_req_valid``, ``drain_req_tag[0]`` and ``mac0_tvalid``.
- ``make handoff-models-flat`` compares the same figures with flat timing:
  the partition's model against ``u_port0`` and ``u_port7`` timed inside
  the top, with the model timed again at the slews and loads that the top
  puts on those pins, and the top's model against the top timed with every
  partition linked as its netlist and parasitics.

Each check has damaged models that it must reject
(``make handoff-models-cases``, ``make handoff-models-flat-cases``).

Results on these layouts, with differences as model less reference (ps):

.. list-table::
   :header-rows: 1

   * - Model
     - Against
     - Figures
     - Differences
     - Verdict
   * - ``fhrx_port``
     - its netlist
     - 54 (3 corners x 18)
     - within 0.2
     - pass
   * - ``fhrx_port``
     - ``u_port0`` and ``u_port7`` flat in the top
     - 108 (3 corners x 2 instances x 18)
     - clock to output +0.3 to +3.1, the model always later; setup and
       hold within 1.6. The closest to its bound is the fast model's
       latest clock to output at ``cfg_ack`` of ``u_port7``, +3.0 against
       9.3
     - pass
   * - ``fhrx``
     - its netlist, partitions as their models
     - 48 (3 corners x 16)
     - within 0.7 (clock to output at ``drain_valid``, SS)
     - pass
   * - ``fhrx``
     - the top flat, partitions as netlists
     - 48
     - within 0.7
     - pass

The partition model's clock-to-output figures are later than flat timing
at every corner. Flat timing sees the resistance of the wire on each
output, where the model takes it as a lumped load. A top that times its
paths from the partition's outputs through the model is therefore up to
3.1 ps pessimistic for setup and up to 2.4 ps optimistic for hold (the
earliest clock to output). On the layout of
runs/2026-12-22-rtl-mends.rst the output buffer of ``cfg_ack`` stood 29 µm inside its pin, and
those figures were 11.1 and 9.1 ps; the partition's flow now puts every
output buffer beside its pin. Flat timing of the
whole block (``make flat-timing``) times those paths without models. The top's input setup figures are negative at
``sym_valid``, ``drain_req_valid`` and ``drain_req_tag[0]`` because they
are counted from the clock edge at the pin, which reaches the registers
about 540 ps later; they are not misses. The reports are
``build/handoff/<level>/model_check.txt`` and ``flat_model_check.txt``.

On the layouts of the clean run (commit 86a456d), views written from the
layout tool's own extraction, which gives the top's nets about 13% more
capacitance than sign-off's extraction, missed flat timing: the top's
models by up to 11 ps on input setup (five figures over their bound), and
two of the partition's figures by 1.0 and 0.7 ps over theirs. The views
are therefore written from sign-off's parasitics (commit c35b3e0).

Known limits
------------

The banks have only a typical Liberty view. The constraints derate the bank's
cell arcs by 10% at both SS and FF, twice the 5% OCV of the cells
(``constraints/fhrx_electrical.sdc``). Every figure that rests on a bank's
timing arcs is therefore an estimate, namely setup and hold at SS and FF
on the paths into and out of the banks. The SRAM clock offsets rest on the
clock tree, not on the bank's arcs.

Known issues, which the sign-off command does not judge (flat timing on
sign-off's parasitics, runs/2026-12-24-clock-slew.rst):

- At SS, one pin of the ``core_clk`` tree, ``clkbuf_10_6__f__016277_/A``,
  reads 81.1 ps of slew against the constraints' 80 ps on clock paths
  (77.4 ps at TT). It feeds the divider's reset synchronizer, which stands
  with the divider and the ``cfg_clk`` mux in the west margin beside
  ``u_port2``, across the partition from its driver.
- ``core_clk`` skew through the hierarchy is 101.7 ps against 100 ps.
- Flat hold at FF misses by up to 9.0 ps at ``drain_data[26]`` (35
  endpoints), where the top's own sign-off reads +32.9 ps at that output.
  A chip that times the block through its views does not see this miss.

Open items in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Total placed cells
     - 272,958 without taps against about 202,000 estimated; the plan's
       Cell count corrects the planned size to about 275,000.
   * - Mutant 109 (the flow stage's byte count during a stall)
     - Argued unreachable at 1.0 GHz, not proved.
   * - Mutants 10 and 110 (input FIFO entry clock gates)
     - Argued equivalent within the specification, not proved.
   * - Flat core_clk skew (flat_core_clk_skew)
     - 101.7 ps against 100 ps.
   * - Flat hold at FF (flat_hold_ff)
     - -9.0 ps (func) and -7.9 ps (shift) at ``drain_data[26]``.
