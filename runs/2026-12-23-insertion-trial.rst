Trial: aligning the top's tree with the partitions' unscheduled registers
==========================================================================

A first trial against the core_clk insertion miss of
runs/2026-12-22-rtl-mends.rst (622.9 ps against 595 ps). It was judged at
the layout level only, with the layout tool's own parasitics, and none of
it is in the flow: no sign-off ran on it.

Cause and idea
--------------

The partition's timing view gives its ``core_clk`` pin the insertion of its
latest register, which is one of the F2 registers that the partition's
schedule clocks 50 ps late. The top's tree builder aligns that register
with the top's own registers, and ``flow/fhrx/partition_clock.tcl`` then
delays each partition pin by the schedule's 50 ps so that the partition's
other registers meet the top's. The top's whole tree therefore ends about
50 ps later than the partitions' unscheduled registers need, and every
picosecond that the partition's tree adds comes on top.

The trial writes the partition's views with the clock pins of the F2
registers disabled, so that ``max_clock_tree_path`` is the insertion of the
latest unscheduled register, and drops the partition clock chains.

What was run
------------

In a separate clone of commit 2799fef, with the partition's routed layout
of the run record copied in unchanged:

- ``flow/common/write_abstract.tcl``: ``set_disable_timing`` on the clock
  pins of the five F2 register patterns of ``flow/skew_schedule.csv``
  before ``write_timing_model``;
- ``flow/fhrx/post_cts.tcl``: no ``delay_partition_clocks``;
- ``make port-views``, then ``make top-final`` from the top's floorplan;
- ``make flat-timing`` with the top's ``6_final.v`` and ``6_final.spef``
  and the partition's sign-off netlist and parasitics, once on the trial's
  top and once on the run record's top, to calibrate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record's top
     - Trial
   * - Partition view, ``core_clk`` ``max_clock_tree_path`` at SS
     - 215.5 to 250.6 ps
     - 176.1 to 211.1 ps
   * - Top CTS latency of ``core_clk``
     - 344.1 to 592.6 ps
     - 329.6 to 541.6 ps
   * - Flat ``core_clk`` insertion, SS (layout parasitics)
     - 614.8 ps
     - 581.2 ps
   * - Top's own registers, SS
     - 539.7 to 600.7 ps
     - 498.9 to 581.2 ps
   * - Partition pins, SS
     - 422.9 to 439.4 ps
     - 349.0 to 392.2 ps
   * - Flat ``core_clk`` setup WNS, func SS
     - +22.4 ps
     - -7.9 ps, 3 endpoints, TNS -16.0 ps
   * - Tracker bitmap group, SS
     - -55.8 to -36.0 ps
     - -49.3 to -33.6 ps

With the layout's own parasitics the run record's top reads 614.8 ps where
sign-off's parasitics read 622.9 ps, so the trial's 581.2 ps would be about
589 ps at sign-off, 6 ps inside the limit.

The trial moves the insertion and the tracker group as intended, but it is
not a fix yet. Without the partition clock chains the eight partition pins
spread over 43 ps, and three endpoints miss setup by up to 7.9 ps, none of
them on a path across the level boundary (the paths were not read further). A next attempt keeps the chains, with a target of no extra delay,
to balance the pins against each other, and repairs setup after the tree
as the flow does now.
