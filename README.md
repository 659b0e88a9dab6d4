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

Nothing is signed off yet. Both levels are synthesized and placed at full
size; the clock trees, routing, GDS and the whole sign-off runs are the next
work. The figures below come from commit b57dace (layout, run record
runs/2026-12-20-place-abstract.rst) and commit 7d0febd (bench and mutants),
at the slow corner with 5% OCV and the setup uncertainty, with ideal clocks.
Layout figures before the clock tree are estimates.

| Target | Required | Measured | Where |
|---|---|---|---|
| Placed cells, both levels | about 202,000 | 230,103 (8 x 21,136 + 61,015) | place-abstract |
| Partition cells at synthesis | planned 23,000, at most 69,000 | 19,340 (FLOW_ENTRIES = 16) | place-abstract |
| Top's own cells at synthesis | planned 36,000, at most 54,000 | 46,235 | place-abstract |
| core_clk setup WNS at placement, partition | no worse than -50 ps | +54.9 ps, TNS 0 | place-abstract |
| core_clk setup WNS at placement, top | no worse than -50 ps | +64.3 ps, TNS 0 | place-abstract |
| Partition utilization | 58% | 60.5% at placement | place-abstract |
| Drained REs per cycle (workload run) | at least 2.0 | 2.000 | bench, `+test=workload` |
| REs lost at ingest (workload run) | 0 | 0 | bench, `+test=workload` |
| Drain request to first RE | at most 7 cycles | 7 | bench, every run |
| Partition output to bank write | at most 5 cycles | 4 | assertion in grid_xbar |
| Bench runs | every run passes | 11 of 11 | `signoff run --only bench` |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 16/20; partition 26/30 and at least 14/20 | `signoff run --only mutants` |
| Placed partition against its RTL | proved equal | proved, 304 compare points | `make port-equivalence` |

Open: clock trees and the skew schedule, hold repair at the fast corner,
routing, GDS, LVS and DRC, IR drop, the views for chain integration, the
whole sign-off of both levels, the flat timing and the project's own scripts
for the targets that the sign-off command does not measure (skew and
insertion, scheduled offsets, hold-buffer area, SLVT share, channel widths,
a four-state check of control outputs, and a scan shift simulation). The
partition's utilization is 2.5 points over its 58% target after scan and
repair. The top's own netlist is 2.5 times its first estimate (the per-PRB
tracker and the crossbar queues); the plan carries the measured sizes.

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
