Sign-off runs of the CI checks, both levels
===========================================

Run from a fresh clone of commit 2f92516 with an empty HOME, as CI runs it
(``bash .ci/run``), in 1,014 s on this machine. It ran the RTL sign-off
groups of both levels (lock, design, bench and mutants), the partition through
placement with its flow, floorplan and equivalence checks, and the early
constraint runs of both levels. Nothing here judges a routed layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Lines of the report
   * - fhrx_port
     - ``--only lock,design,bench,mutants``
     - SIGNOFF PARTIAL
     - bench 23 of 23 items, 68 s; mutants 2 of 2 items, 388 s
   * - fhrx
     - ``--only lock,design,bench,mutants``
     - SIGNOFF PARTIAL
     - bench 15 of 15 items, 86 s; mutants 2 of 2 items, 1,010 s;
       bench_drain_res_per_cycle = 2, bench_ingest_lost_res = 0
   * - fhrx_port
     - ``--early`` on the placed DEF
     - SIGNOFF PARTIAL
     - placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21
   * - fhrx
     - ``--early`` on the synthesized netlist
     - SIGNOFF PARTIAL
     - exceptions 2 of 2, sdc 29 of 29, constrained 12 of 12

The partition's flow check found 0 failures in both modes, the floorplan
check 0 failures at 60.5% utilization with 4 chains and 1.3% SLVT, and both
damaged floorplan cases were rejected. The placed netlist was proved equal to
the RTL in functional mode (scan_en and scan_mode held at 0, glitches on
clocks and resets not looked for), and the damaged netlist was rejected.

The top's early run notes that the partition has no Liberty view there, so
paths into and out of the partitions, and the rx_clk crossing bounds of the
top, were not judged. The mutant survivors of the top's draw (3 of 30, and 4
of 20 in control logic) are a FIFO entry gate that only a backed-up input
FIFO shows, a core echo synchronizer that only a reset shorter than one
rx_clk cycle shows, and changes that no output can see.
