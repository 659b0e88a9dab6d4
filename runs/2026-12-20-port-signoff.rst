Whole sign-off of the port partition
====================================

The routed partition of commit 4a0b307, with the RTL of commit 546b3be (its
assertions wait for the first reset; the logic is the same), was judged by
``signoff run signoff/fhrx_port.toml -j 12 --record`` in 16 minutes. Every
check that applies passed except ``record``, which failed only because the
pending list still held a row for it when the run started; the run wrote
runs/signoff.csv, and the row was then removed. A second whole run, without
``--record``, on the settings of commit 3c66168, gave ``SIGNOFF PASS
fhrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, goals, faults``.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/run: nothing fails under the pending row fhrx_port:record:run: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold slack, worst over modes and corners
     - +80.7 ps, +11.3 ps
   * - Clock skew, latency, clock-pin slew at typical
     - 12.4 ps, 160.9 ps, 29.9 ps
   * - Placed cells, cell area, core area
     - 24,652, 3,975 um2, 6,121 um2
   * - Utilization
     - 65.3% (the specification's target is 58%)
   * - Power of the workload, static IR drop
     - 5.88 mW, 0.10%
   * - Router violations, stock DRC markers not judged
     - 0, 25,228
   * - Line and branch coverage
     - 98.3%, 96.1%

The utilization miss is the project's own target and stands in
signoff/pending. Not judged here: the skew schedule (the trees are balanced),
hold across the hierarchy, and the partition's timing views at each corner.
