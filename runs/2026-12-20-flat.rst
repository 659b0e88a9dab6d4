Flat timing across the hierarchy
================================

``make flat-timing`` links the top's final netlist with the partition's in
all eight places, reads each level's SPEF from its sign-off run (the
partition's once for each instance), and times both modes at SS and FF in
sessions of one corner each. The same functional sessions measure clock
insertion and skew through the hierarchy. Inputs: the layouts of the
fourth top run and the second partition run (``runs/2026-12-20-top-route.rst``,
``runs/2026-12-20-port-route2.rst``), with the sign-off runs' netlists and
parasitics. The four sessions took 4 min 42 s with four threads.

First runs
----------

On the first top run, with the clock pins in the corner, flat timing found
the faults that neither level shows alone: ``cfg_clk`` registers 676 ps
after ``core_clk``'s (setup -194.3 ps at SS on the 2:1 path from
``u_regs.request_addr_q[9]``), and in shift mode hold misses of up to
602.8 ps between the ``rx_clk`` and ``core_clk`` domains inside each
partition, because ``scan_clk`` reached the partitions' ``rx_clk`` pins about
350 ps before their ``core_clk`` pins. The top runs that followed mended the
first. For the second, each ``rx_clk`` branch is a clock of its own in shift
mode (``constraints/fhrx_shift.sdc``), and flat timing bounds the crossings
inside the partitions as in the functional mode
(``constraints/fhrx_flat_shift.sdc``). A first form of those bounds named
clocks and caught the scan ports' own paths (setup -3,437.7 ps at SS on the
``scan_en`` path to a FIFO register's SE pin), and a second named
``scan_clk``'s registers, among which the tool lists the ``rx_clk``
registers too (-268.3 ps inside one ``rx_clk`` domain). The bounds now name
each domain's registers with the ``rx_clk`` ones taken out of
``scan_clk``'s list.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Verdict
   * - func, SS
     - +45.5 ps (cfg_clk), core_clk +84.6 ps
     - +31.3 ps
     - timing met; core_clk skew over its limit
   * - func, FF
     - +251.3 ps
     - +10.3 ps
     - pass
   * - shift, SS
     - +527.8 ps (crossing bounds), scan_clk +867.8 ps
     - +3.9 ps
     - pass
   * - shift, FF
     - +765.9 ps (crossing bounds), scan_clk +1,840.7 ps
     - -20.8 ps, TNS -25.0 ps, 2 endpoints
     - fail

No path across the level boundary misses: at SS the worst setup is
+125.0 ps (``u_port2`` to ``scan_out[10]``) and the worst hold +58.1 ps.
Unconstrained endpoints: 0.

.. list-table::
   :header-rows: 1

   * - Clock at SS
     - Figure
     - Limit
   * - core_clk insertion, both levels
     - 570.4 ps
     - 595 ps
   * - core_clk skew at unscheduled flops, both levels
     - 109.1 ps (461.3 to 570.4 ps)
     - 100 ps
   * - core_clk at the top's flops
     - 489.6 to 570.4 ps, mean 527.0 ps
     -
   * - core_clk at the partitions' flops
     - pins at 327.3 to 335.8 ps, 133.2 to 154.4 ps inside
     -
   * - cfg_clk insertion from its mux
     - 216.7 ps (divider clocked at 296.3 ps)
     - 420 ps
   * - rx_clk in each partition
     - insertion 166.4 ps, skew 11.5 ps
     - 350 ps, 80 ps

Misses
------

The core_clk skew misses by 9.1 ps. The partitions' registers come about
50 ps before the top's: the partition's timing view gives its clock pin a
latest insertion of about 196 ps at SS, which is the F2 registers scheduled
50 ps late, and the top's tree aligned that latest register, not the bulk at
about 145 ps, with the top's registers. The top's own registers spread over
80.8 ps.

The two hold misses at FF in shift mode are the paths from ``scan_in[35]``
to ``u_regs.prb_count_q[0]`` (-20.8 ps) and from ``scan_en`` to
``u_sym.frame_scaled_q[8]`` (-4.2 ps). Their port budgets count from the mean
``scan_clk`` arrival at the registers, and in a flat netlist the partitions'
registers take part in that mean: the reference register became
``u_port0/u_flow.stream_q[9][0]`` at 316 ps, against the top's own registers,
which the top's sign-off counts from. The top's own timing meets these paths
with +10.6 ps. Both misses stand in signoff/pending.
