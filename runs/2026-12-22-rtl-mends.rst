RTL mends: new layout and sign-off of both levels
=================================================

Four RTL faults were mended after release 1.0, in the partition (port_cdc,
port_flow, port_out) and in the top's register side (the reset synchronizer
of cfg_clk). The plan's RTL freeze allows a new layout run in place of an
ECO, and both levels were laid out again from the mended RTL, in one run of
the flow from an empty build folder, then signed off. Both levels pass
sign-off. Three of our own checks miss on the new layout; they are listed
below and in signoff/pending.

What changed
------------

- Commit 15eba3a: the four mends and their testbench cases. The register
  side's reset synchronizer (``u_clocks.u_cfg_reset``) clears its two output
  flops with the reset, because ``cfg_clk`` stops while both ``core_rst_n``
  and ``cfg_rst_n`` are held. After an rx reset ``port_cdc`` discards beats
  up to the first ``tlast`` and writes one marker for them, which the core
  side counts in ``DISCARDS``. A late frame's ``TOK_END`` always goes out,
  and the event takes its stream from ``TOK_END``.
- Commit b86eab4: the bridge's own core-in-reset synchronizer keeps its
  plain output flops, since the bridge reads it as data (an asynchronous
  fall could split the state machine's choice between two states).
- Commits b499c65 and 641aab5: the four-state check starts from a power-up
  state with a captured register write and reads every partition register
  after bring-up; a damaged input without the mend is rejected.
- Commit 7d0e45b: a testbench case for a mutant that the edits drew (a frame
  of one beat followed by a frame on a disabled port).
- Commit 34302a1: the partition's crossing list names the three core_clk
  registers that the FIFO words now reach through the marker decode.
- Commit 10017c9: the mutant proofs follow the draw's new numbers (94 and
  104 are now 95 and 105).

How it was run
--------------

The layouts were built in an empty build folder with the Makefile's pinned
thread counts: the partition once (``make port-final port-views``), and the
top again from synthesis after commit b86eab4 changed its RTL
(``make top-final top-views``). ``make signoff`` on commit 7d0e45b then found
both layouts up to date, ran the sign-off command's whole run on each level
with ``--record`` at ``-j 14``, our own checks and the hand-off views, and
ended with status 1 after 146 minutes:

- the partition failed ``crossings`` alone, on 512 paths from the FIFO words
  to ``u_cdc.count_discard``, ``u_cdc.skid_count_q`` and
  ``u_cdc.skid_tail_q``, which the marker decode added and the crossing list
  did not name;
- the top failed ``levels`` alone, because the partition's report said FAIL;
- three of our own checks failed (below).

After commit 34302a1 listed the three registers, the partition's whole run
was repeated (SIGNOFF PASS, 27 checks passed), and the top's whole run was
repeated into its own folder on the same layout: SIGNOFF PASS, 29 checks
passed, with every figure equal to the first run's. Our own
checks and the hand-off ran on the first runs' extracted parasitics, which
the repeated runs extract again from the same layouts.

Results
-------

Sign-off figures at the listed corners, against release 1.0
(runs/2026-12-22-release.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Partition setup WNS func SS / TT / FF
     - +64.6 / +176.8 / +231.0 ps
     - +101.4 / +193.2 / +241.2 ps
   * - Partition hold WNS func SS / TT / FF
     - +32.5 / +18.7 / +11.2 ps
     - +32.7 / +19.8 / +11.3 ps
   * - Top setup WNS func SS / TT / FF
     - +21.8 / +173.7 / +241.0 ps
     - +43.6 / +178.6 / +244.5 ps
   * - Top hold WNS func SS / TT / FF
     - +34.4 / +20.0 / +11.0 ps
     - +25.9 / +17.7 / +9.9 ps
   * - Top setup WNS shift SS / TT / FF
     - +973.8 / +1,568.0 / +1,826.4 ps
     - +557.4 / +1,297.8 / +1,706.2 ps
   * - Data slew, partition / top, SS
     - 163.6 / 162.7 ps
     - 161.0 / 170.3 ps
   * - Fanout, partition / top
     - 28 / 32
     - 28 / 32
   * - Clock slew, partition / top, TT
     - 41.8 / 53.9 ps
     - 40.4 / 39.8 ps
   * - Port register skew, partition / top, SS
     - 8.9 / 27.2 ps
     - 8.9 / 26.0 ps
   * - Static IR drop, partition / top
     - 0.091% / 1.06% VDD, 0.92% VSS
     - 0.081% / 0.55% VDD, 0.58% VSS
   * - Die area, partition / top
     - 7,347.4 / 273,072.6 µm²
     - 7,334.2 / 272,957.1 µm²
   * - Placed cells, partition / top
     - 24,964 / 75,156
     - 24,826 / 74,336
   * - Power on the workload, TT
     - 5.87 mW a partition, 144.46 mW
     - 5.84 mW a partition, 144.40 mW
   * - Mutants, partition all / control
     - 86.7% / 70.0%
     - 86.7% / 85.0%
   * - Mutants, top all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20

Our own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - This run
   * - Flat timing func SS / FF
     - setup +18.4 / +237.6, hold +31.0 / +5.7 ps
     - setup +26.0 / +231.0, hold +26.0 / +9.9 ps
   * - Flat timing shift SS / FF
     - setup +977.1 / +1,823.9, hold +30.6 / +6.0 ps
     - setup +547.3 / +1,694.5, hold +23.9 / +9.9 ps
   * - core_clk insertion (at most 595 ps)
     - 577.3 ps
     - **622.9 ps, fails**
   * - core_clk skew (at most 100 ps)
     - 77.6 ps
     - 75.5 ps
   * - cfg_clk insertion, against core_clk at the top's flops
     - 191.6 ps, 23.8 ps earlier
     - 201.0 ps, 27.4 ps earlier
   * - rx_clk insertion, skew
     - 162.6 ps, 10.2 ps
     - 158.4 ps, 8.8 ps
   * - Tracker bitmap group (-40 ps, within 15 ps)
     - -54.3 to -38.1 ps
     - **-55.8 to -36.0 ps, 17 of 2,816 endpoints up to 0.8 ps early, fails**
   * - SRAM clocks (-80), bank arbiter (+60), partition F2 (+50)
     - -89.1 to -77.2, +51.5 to +70.0, +46.1 to +49.3 ps
     - -84.3 to -72.6, +54.6 to +70.5, +47.8 to +48.7 ps
   * - Hold buffers, partition / top
     - 5.49% / 6.39%
     - 5.43% / 5.74%
   * - SLVT share, partition / top
     - 0.8% / 1.7%
     - 0.5% / 1.3%
   * - Partition utilization (at most 58%)
     - 57.9%
     - 57.8%
   * - Scan shift, four-state check, mutant proofs, cell budget
     - pass
     - pass (four-state now with 336 partition register reads)
   * - Timing models against their netlists
     - within 5 ps or 5%
     - within 5 ps or 5%
   * - Timing models against flat timing
     - worst 7.2 ps of its bound
     - **fast cfg_ack of u_port0 10.8 ps late against a bound of 8.8 ps, fails**

The groups are measured by ``make skew-schedule`` on each level's routed
database. Flat timing, which times the partitions as netlists, puts the
tracker bitmap's earliest endpoint at -57.8 ps.

Why the clock targets moved
---------------------------

The partition's ``core_clk`` tree came out two levels deeper than the
release's from the same settings (CTS report of the partition)::

    release   Max level of the clock tree: 4.   Latency 163.5 - 179.0 ps, skew 15.4 ps
    this run  Max level of the clock tree: 6.   Latency 181.2 - 189.2 ps, skew 8.0 ps

Its leaf clusters hold 17 to 28 flops where the release's held 28 in most,
so there are 143 leaf buffers against 132. The partition's slow timing view
then gives its ``core_clk`` pin about 29 ps more insertion (the
``max_clock_tree_path`` values run from 215.5 ps, against 186.2 ps). The
top's tree aligns each partition's latest register with its own registers,
so the top's tree came about 30 ps later as a whole: its CTS report gives
344.1 to 592.6 ps against 331.2 to 560.0 ps, and the partition pins were
reached at 399.7 to 418.6 ps against 361.6 to 390.1 ps before the
partition clock chains. The release's figures here come from rebuilding the
release commit's layouts in a separate folder for this comparison; the
release check's own logs were not kept.

In flat timing the latest ``core_clk`` flop is inside ``u_port7`` (pin at
447.5 ps, 175.4 ps inside), and the top's own flops reach 607.6 ps. The
tracker bitmap group sits 45.8 ps ahead of the top's reference on average, and
its earliest endpoints now fall up to 0.8 ps outside the tolerance. The fast
timing model's clock to output at ``cfg_ack`` was already the closest
figure to its bound in the release (7.0 ps of 7.7 ps); the paths that moved
it further are not yet read. None of the three was attempted in this run.

Not checked or not done
-----------------------

- The three misses above stand open in signoff/pending.
- Our own checks and the hand-off were not run again after the repeated
  sign-off runs; they read the first runs' parasitics of the same layouts.

Report excerpts
---------------

The repeated whole runs of the sign-off command::

    PASS  crossings    9 of 9 items passed, 68 s
    PASS  slack        36 of 36 items passed, 94 s
    SIGNOFF PASS fhrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 4949 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fhrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first runs' failures, before the crossing list was completed::

    FAIL  crossings    8 of 9 items passed, 54 s
            fail unlisted/func: 512 crossings with no [[crossing]] entry: u_cdc.g_entry[9].entry_q[67] (rx_clk) to u_cdc.skid_tail_q (core_clk)
    FAIL  levels       0 of 1 items passed, 0 s
            fail fhrx_port: build/signoff/fhrx_port/report.json says FAIL

Our own checks that miss (``make flat-timing``, ``make skew-schedule``,
``make handoff-models-flat``)::

    FAIL: core_clk insertion 622.9 ps, over the limit of 595 ps
    core_clk skew 75.5 ps, limit 100 ps
    cfg_clk insertion 201.0 ps, limit 420 ps
    FAIL: tracker_bitmap: 17 of 2816 endpoints over 120 ps or more than 15 ps from the plan of -40 ps at SS
    fast    u_port0 clock_to_out_max core_clk   cfg_ack              175.7     186.5    +10.8  FAIL
    fast    u_port0 clock_to_out_min core_clk   cfg_ack              150.9     159.9     +9.0  FAIL

The routed pictures of both levels are runs/fhrx_route.png and
runs/fhrx_port_route.png.
