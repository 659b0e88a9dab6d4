Clock closure: new layout of both levels
========================================

The layouts of runs/2026-12-22-rtl-mends.rst passed sign-off at both
levels but missed three of our own checks: the ``core_clk`` insertion
through the hierarchy (622.9 ps against 595 ps), the tracker bitmap group
of the skew schedule (17 of 2,816 endpoints up to 0.8 ps outside their
15 ps) and the fast timing model of ``fhrx_port`` at ``cfg_ack`` (10.8 ps
over flat timing against a bound of 8.8 ps). This run reads their causes,
changes the flow, lays both levels out again from the same RTL (commit
b86eab4) and signs them off. The RTL, the constraints and the limits are
unchanged.

Causes
------

The layouts were read with the layout tool; delays come from flat timing
at SS, on the layouts' own parasitics where a figure says so.

``core_clk`` insertion. On the layout of runs/2026-12-22-rtl-mends.rst
the latest flat arrival, 622.9 ps, is the sum of the top's tree to a
partition pin (432.1 to 447.5 ps) and the partition's own tree (up to
175.4 ps), and the top's own registers reached 607.6 ps. Every
``core_clk`` register of both levels sits behind the output of the
``core_clk`` test clock mux. In that layout the mux drove, besides the
root buffer beside it, a repeater 126 µm away on the wire to the
``cfg_clk`` divider and the ``cfg_clk`` mux's test input, which the
post-tree hook connects to the root (``flow/fhrx/post_cts.tcl``). On the
trial layout of runs/2026-12-23-insertion-trial.rst, whose clock root is
built the same way, the mux's output carried 18.4 fF with 105.7 ps of
slew (layout parasitics); the mux took 65.3 ps and the root buffer
51.6 ps. The trial of runs/2026-12-23-insertion-trial.rst, which changed
the partition's timing views instead, is not used.

``cfg_clk`` tree. With a buffer beside the mux for that branch (below),
the first new top layout read 576.0 ps of insertion on the layout's own
parasitics, but its ``cfg_clk`` tree had nine levels and 318 ps (CTS
estimate) against five and 215 ps in the release layout: its first branch
ran 125 µm east and back west. The tree builder builds that tree while the
divider is out of the ``core_clk`` tree, so it times ``cfg_clk`` without
the latency up to the ``cfg_clk`` mux. The ``cfg_clk`` registers then came
98 ps after the top's ``core_clk`` registers against the plan's 50 ps, and
the worst ``core_clk`` to ``cfg_clk`` path carried 427 ps of hold buffers
(cfg_clk setup +45.6 ps).

Tracker bitmap group. The skew schedule builds its chains on placement
estimates. After routing, the SRAM clock and bank arbiter chains were
retuned on extracted wires, the tracker bitmap chains were not.

``cfg_ack`` model. The output buffer of ``cfg_ack`` stood 29 µm inside
its pin in the partition, those of four ``cfg_rdata`` bits about 30 µm and
of the two ``ev_kind`` bits about 18 µm. The timing view lumps that wire
into the load, while flat timing sees its resistance; the error grows with
the top's load, 11.3 fF at ``u_port0`` against 5.9 fF at ``u_port7``.

What changed
------------

- Commit 57ec0cd: after the partition's tree, a buffer that drives an
  output port alone and stands more than 10 µm from its pin goes back
  beside it (11 buffers on this layout), ahead of the skew schedule and
  repair. The partition's tree is unchanged (six levels, 181.2 to
  189.2 ps).
- Commit 3ba04a5: a ``BUFx12f`` beside the ``core_clk`` mux drives the
  divider and the ``cfg_clk`` mux's test input; the mux drives the root
  buffer and this buffer only.
- Commit bdb25c9: once the divider is connected, the ``cfg_clk`` tree is
  taken out and built again on the ``cfg_clk`` mux's output net alone, with
  the flow's tree options. The ``core_clk`` tree is left as it is.
- Commits a7a6d1d and 0c9b661: the tracker bitmap group joins the retune
  on the routed top. On this layout its drivers' mean misses stayed within
  the 5 ps tolerance, so it made no edit.
- Commit 1155ddb: the cell budget counts the divider branch buffer with the
  clock tree.
- Commit 868d74a: the damaged view of ``make handoff-models-flat-cases``
  adds 50 ps to every clock-to-output value of ``re_valid`` from 200 to
  699 ps. Its old form changed only values from 200 to 299 ps, which on the
  new partition view lie off the operating point; it then moved the figure
  by 10.5 ps, inside the bound, and the case passed where it must fail.

How it was run
--------------

In the checkout's build folder, which held the layouts of
runs/2026-12-22-rtl-mends.rst. ``make port-views`` on commit 57ec0cd
redid the partition from its clock tree, with its placement unchanged.
The top was then laid out from its floorplan, since the partition's views
had changed, first with the divider branch buffer alone
(``make top-final``) and then with the ``cfg_clk`` rebuild, once in a
separate clone and once in the checkout on commit bdb25c9; the two gave
the same final DEF (same checksum). The layout-level figures above and
below that say "layout parasitics" come from flat timing with the
layouts' own SPEF.

The sign-off command's whole runs then ran with ``--record`` at ``-j 14``,
the partition's on commit 57ec0cd's layout and the top's on commit
bdb25c9's. Our own checks and the hand-off ran as ``make signoff`` runs
them, target by target, on those layouts and the whole runs' parasitics:
the layout-independent ones while the top's whole run went on, flat timing
and the hand-off once its parasitics were written.

Results
-------

Both levels pass sign-off: the partition's whole run with 27 checks
passed in 8 min 13 s, the top's with 29 checks passed in 2 h 24 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/2026-12-22-rtl-mends.rst
     - This run
   * - Partition setup WNS func SS / TT / FF
     - +101.4 / +193.2 / +241.2 ps
     - +117.5 / +203.7 / +248.5 ps
   * - Partition hold WNS func SS / TT / FF
     - +32.7 / +19.8 / +11.3 ps
     - +32.7 / +19.6 / +11.5 ps
   * - Top setup WNS func SS / TT / FF
     - +43.6 / +178.6 / +244.5 ps
     - +19.8 / +182.3 / +242.6 ps
   * - Top hold WNS func SS / TT / FF
     - +25.9 / +17.7 / +9.9 ps
     - +25.5 / +18.1 / +10.0 ps
   * - Top setup WNS shift SS / TT / FF
     - +557.4 / +1,297.8 / +1,706.2 ps
     - +577.1 / +1,309.3 / +1,716.1 ps
   * - Data slew, partition / top, SS
     - 161.0 / 170.3 ps
     - 162.4 / 161.1 ps
   * - Clock slew, partition / top, TT
     - 40.4 / 39.8 ps
     - 40.5 / 44.6 ps
   * - Port register skew, partition / top, SS
     - 8.9 / 26.0 ps
     - 8.8 / 40.2 ps
   * - Static IR drop, partition / top
     - 0.081% / 0.55% VDD, 0.58% VSS
     - 0.081% / 0.61% VDD, 0.57% VSS
   * - Placed cells, partition / top
     - 24,826 / 74,336
     - 24,823 / 75,245
   * - Power on the workload, TT
     - 5.84 mW a partition, 144.40 mW
     - 5.84 mW a partition, 144.34 mW
   * - Mutants, partition all / control; top
     - 86.7% / 85.0%; 29 of 30 / 16 of 20
     - 86.7% / 85.0%; 29 of 30 / 16 of 20

Our own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - runs/2026-12-22-rtl-mends.rst
     - This run
   * - Flat timing func SS / FF
     - setup +26.0 / +231.0, hold +26.0 / +9.9 ps
     - setup +18.0 / +242.9, hold +25.6 / +10.0 ps
   * - Flat timing shift SS / FF
     - setup +547.3 / +1,694.5, hold +23.9 / +9.9 ps
     - setup +585.1 / +1,720.2, hold +25.6 / +10.0 ps
   * - core_clk insertion (at most 595 ps)
     - **622.9 ps, fails**
     - 579.0 ps
   * - core_clk skew (at most 100 ps)
     - 75.5 ps
     - 88.5 ps
   * - cfg_clk insertion, against core_clk at the top's flops
     - 201.0 ps, 27.4 ps earlier
     - 211.2 ps, 1.8 ps later
   * - rx_clk insertion, skew
     - 158.4 ps, 8.8 ps
     - 158.6 ps, 9.0 ps
   * - Tracker bitmap group (-40 ps, within 15 ps)
     - **-55.8 to -36.0 ps, fails**
     - -51.7 to -39.5 ps
   * - SRAM clocks (-80), bank arbiter (+60), partition F2 (+50)
     - -84.3 to -72.6, +54.6 to +70.5, +47.8 to +48.7 ps
     - -89.7 to -72.8, +55.5 to +69.9, +47.9 to +48.7 ps
   * - Hold buffers, partition / top
     - 5.43% / 5.74%
     - 5.44% / 6.21%
   * - SLVT share, partition / top
     - 0.5% / 1.3%
     - 0.6% / 1.2%
   * - Partition utilization (at most 58%)
     - 57.8%
     - 57.7%
   * - Scan shift, four-state check, mutant proofs
     - pass
     - pass
   * - Cell budget
     - 272,944 placed cells
     - 273,829 placed cells (8 x 24,823 + 75,245)
   * - Timing models against their netlists
     - within 5 ps or 5%
     - within 5 ps or 5% (within 0.9 ps)
   * - Timing models against flat timing
     - **fast cfg_ack of u_port0 10.8 ps late against a bound of 8.8 ps,
       fails**
     - within 5 ps or 5%; closest the fast cfg_ack of u_port0, +6.4 ps
       against 9.3 ps

In flat timing the divider's clock now arrives 233.8 ps after the
``core_clk`` pin, the partition pins 354.1 to 386.3 ps (432.1 to 447.5 ps
before), and the top's own registers 490.5 to 579.0 ps (547.4 to
607.6 ps before). The latest unscheduled register is the top's; the
partitions' registers reach at most 562.2 ps. The top's worst setup path at
sign-off, +19.8 ps at SS, runs from the input ``drain_req_tag[0]`` to
``u_drain.request_tag[0]``. Read on the layout's own parasitics, that path
starts at its budget of 450 ps from the reference register, near the mean
arrival, and ends at a register that the tree clocks 87 ps earlier, with
about 320 ps of hold buffers on the input. A drain port register is also
the top's port register farthest from the mean at sign-off (40.2 ps early,
limit 50 ps). The top's hold buffers rose from 5.74% to 6.21% of
its cell area.

On the layout's own parasitics, before sign-off, flat timing read the
``core_clk`` insertion at 576.0 ps with the divider branch buffer alone and
574.3 ps with the ``cfg_clk`` tree rebuilt, against 614.8 ps for the
layout of runs/2026-12-22-rtl-mends.rst on the same kind of parasitics.

Report excerpts
---------------

The whole runs of the sign-off command::

    PASS  slack        36 of 36 items passed, 104 s
    SIGNOFF PASS fhrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 4199 s
    PASS  clocks       13 of 13 items passed, 6391 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fhrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing (``make flat-timing``, func SS)::

    core_clk insertion 579.0 ps, limit 595 ps
    core_clk skew 88.5 ps, limit 100 ps
    cfg_clk insertion 211.2 ps, limit 420 ps
    cfg_clk mean arrival against core_clk's at the top's flops: 1.8 ps

Skew schedule and hand-off (``make skew-schedule``,
``make handoff-models-flat``)::

    fhrx       tracker_bitmap        2816   -40   -51.7 /  -45.2 /  -39.5   -37.5 /  -32.3 /  -27.1    -11.7
    Skew schedule: 0 failures
    fast    u_port0 clock_to_out_max core_clk   cfg_ack              186.2     192.6     +6.4  pass
    Timing models match flat timing within 5 ps or 5% at the flat slews and loads

The routed pictures of both levels are runs/fhrx_route.png and
runs/fhrx_port_route.png; the top's placement is runs/fhrx_place.png.

Not checked or not done
-----------------------

- ``make signoff`` itself was not run as one command; its targets ran one
  by one, in its order, on the same layouts.
- The ``cfg_clk`` tree is built twice; the first build is discarded. The
  tree builder's reason for the nine-level first build was not read
  further than its log.
- The per-endpoint skew table in doc/skew_schedule_endpoints.csv was
  copied from this layout by ``make skew-schedule``.
