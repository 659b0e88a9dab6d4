# Firecrest-FHRX

Firecrest-FHRX is the eCPRI fronthaul uplink receiver of the DU baseband
accelerator, in ASAP7 at a 1.0 GHz core clock. Eight port partitions take one
10GbE MAC receive stream each, parse the Ethernet, eCPRI and O-RAN U-plane
headers, check each flow's sequence and receive window, and expand block
floating point to 16-bit I/Q. The top writes the REs into a grid of sixteen
2048x39 SRAM banks with SEC-DED, tracks which PRBs arrived for every symbol,
reports late and lost data, and returns two REs per cycle to the L1 engines
through a drain port. The partition `fhrx_port` is hardened once and placed
eight times in the top `fhrx`.

![Placed top level](runs/fhrx_place.png)

The specification is in doc/: the plan with its floorplan and clocking
(doc/plan.rst), the ports and registers (doc/interface.rst), the review
table (doc/design_review.rst) and the reference models (doc/model.rst).

## Status

The partition `fhrx_port` is signed off by the sign-off command: SIGNOFF PASS
with 27 checks passed (layout of commit 4a0b307, RTL and settings of commit
3c66168, run record runs/2026-12-20-port-signoff.rst). Its utilization misses
the specification's 58%, a target of our own that stands in signoff/pending.
The top is not signed off.
The top is synthesized and placed against the placed partition's abstract
(commit b57dace, runs/2026-12-20-place-abstract.rst); its clock tree,
routing and sign-off are the next work. Bench and mutant figures come from
commit 7d0febd, and the CI runs of both levels from a fresh clone are in
runs/2026-12-20-ci-signoff.rst. Figures at the slow corner include 5% OCV
and the setup uncertainty; placement figures use ideal clocks and are
estimates.

| Target | Required | Measured | Where |
|---|---|---|---|
| Placed cells, both levels | about 202,000 | 230,103 at placement (8 x 21,136 + 61,015) | place-abstract |
| Partition cells at synthesis | planned 23,000, at most 69,000 | 19,340 (FLOW_ENTRIES = 16) | place-abstract |
| Top's own cells at synthesis | planned 36,000, at most 54,000 | 46,235 | place-abstract |
| Partition setup WNS, func, SS / TT / FF | 0 or more | +80.7 / +194.1 / +242.4 ps | port-route, sign-off |
| Partition hold WNS, func, SS / TT / FF | 0 or more | +33.8 / +19.6 / +11.3 ps | port-route, sign-off |
| Partition setup / hold WNS, shift, SS | 0 or more | +1,890.6 / +33.8 ps | port-route, sign-off |
| Partition core_clk skew, rx_clk skew | 100 ps, 80 ps | 11.6 ps, 11.3 ps | port-route |
| Partition rx_clk insertion | at most 350 ps | 161.8 ps | port-route |
| Partition hold buffers | under 8% of cell area | 5.6% | port-route |
| Partition SLVT share | at most 28% | 1.1% | port-route |
| Partition static IR drop | 0.5% | 0.10% | port-route, sign-off |
| Partition DRC and LVS | clean | clean | port-route, sign-off |
| Partition utilization | 58% | 65.3% (open) | port-route |
| Top core_clk setup WNS at placement | no worse than -50 ps | +64.3 ps, TNS 0 | place-abstract |
| Drained REs per cycle (workload run) | at least 2.0 | 2.000 | bench, `+test=workload` |
| REs lost at ingest (workload run) | 0 | 0 | bench, `+test=workload` |
| Drain request to first RE | at most 7 cycles | 7 | bench, every run |
| Partition output to bank write | at most 5 cycles | 4 | assertion in grid_xbar |
| Bench runs | every run passes | 11 of 11 | `signoff run --only bench` |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 16/20; partition 26/30 and at least 14/20 | `signoff run --only mutants` |
| Line and branch coverage | 90% | 98.8% and 96.9% | `signoff run --only coverage` |
| Placed partition against its RTL | proved equal | proved, 304 compare points | `make port-equivalence` |

The partition's gate-level runs failed in that sign-off run, because an
assertion fired from a random start before the reset had acted; the
assertions now wait for the first reset (commit 546b3be), and a rerun of
that check passed all 44 items.

Open: the partition's utilization (65.3% against
58%: scan, the clock tree and hold buffers add about five points to a core
sized for 58% at synthesis), the skew schedule, and the record of its
figures. The top's clock tree, routing, GDS and sign-off, the flat timing
across the hierarchy, the partition views at each corner, and the project's
own scripts for clock insertion through the hierarchy, scheduled offsets,
hold-buffer area by group and top channel widths. The scan shift simulation
(`make port-scan-sim`) and the four-state check of the top's control
outputs (`make four-state`) pass. The top's own netlist is 2.5 times its
first estimate (the per-PRB tracker and the crossbar queues); the plan
carries the measured sizes.

## Building

The test command is `make ci`, which continuous integration runs on every
landing. `make model` runs the reference models (outside CI), and
`make signoff` is meant to rebuild every level to GDS and run the sign-off.
Build output goes to `build/`, which may be a link to a cache folder.

The project needs, beside the OpenROAD flow scripts and the ASAP7 platform
that they carry:

- the machine's `signoff` command, which is the project's sign-off: only its
  SIGNOFF PASS counts as signed off;
- the team's synthesis, layout, simulation and equivalence programs, named
  with their versions and steps in tools/README.rst;
- Verilator for the testbench, and Rumur (Debian package `rumur`) for the
  reference models.
