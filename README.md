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

![Routed top level](runs/fhrx_route.png)

The specification is in doc/: the plan with its floorplan and clocking
(doc/plan.rst), the ports and registers (doc/interface.rst), the review
table (doc/design_review.rst) and the reference models (doc/model.rst).
The RTL is frozen (doc/plan.rst, RTL freeze), and CI measures coverage.

## Status

Both levels are laid out to GDS from this checkout, the partition
`fhrx_port` at 117.72 x 59.13 µm of core (119.88 x 61.29 µm die) and the top
`fhrx` at 511.06 x 534.33 µm, with the skew schedule built in the clock-tree
stage of each. Their figures below come from the layouts of commit f274037,
signed off against the constraints of commit 1fe6fc4 (which drop two bounds
that matched no path and give the shift-mode rx_clk branches their clock
limits), from the sign-off runs and our own checks
named in each row, and from the run records in runs/. Figures at SS include
5% OCV and the setup uncertainty.

The partition `fhrx_port` is signed off: SIGNOFF PASS with 27 checks on its
second layout (runs/2026-12-20-port-signoff2.rst). The top `fhrx` is not
signed off. Its first whole sign-off run, still running when this status was
written, had passed lock, design, size, structure, bench, coverage,
equivalence, gate-level simulation, rtl, mutants, crossings, grid,
placement, LVS, parasitics, corners and DRC, and failed slack (one
shift-mode hold path at FF, -4.8 ps) and electrical (the slew at the
core_clk test mux's select input, 314 ps against 200 ps); clocks, sdc,
constrained, exceptions, power, IR drop, levels, goals and record had not
reported (runs/2026-12-20-top-signoff.rst). Its functional timing at SS is
+41.8 ps of setup and +31.2 ps of hold.

| Target | Required | Measured | Where |
|---|---|---|---|
| Partition setup WNS, func, SS / TT / FF | 0 or more | +111.7 / +202.2 / +248.8 ps, TNS 0 | runs/2026-12-20-port-signoff2.rst |
| Partition hold WNS, func, SS / TT / FF | 0 or more | +31.9 / +18.6 / +11.2 ps, TNS 0 | runs/2026-12-20-port-signoff2.rst |
| Partition setup / hold WNS, shift, SS / FF | 0 or more | +1,848.0 / +11.2 ps | runs/2026-12-20-port-signoff2.rst |
| Top setup WNS, func, SS / FF | 0 or more | +45.5 / +235.0 ps, TNS 0 | `make top-route-report` |
| Top hold WNS, func, SS / FF | 0 or more | +31.9 / +10.9 ps, TNS 0 | `make top-route-report` |
| Top setup / hold WNS, shift, SS / FF | 0 or more | +810.6 / +10.6 ps; the sign-off: hold -4.8 ps at FF, 1 endpoint (open) | `make top-route-report`, top sign-off |
| Flat timing, func, SS and FF | 0 or more | met: setup +45.5 / +251.3 ps, hold +31.3 / +10.3 ps | `make flat-timing` |
| Flat timing, shift, SS and FF | 0 or more | SS met; FF hold -20.8 ps at two scan-port paths (open) | `make flat-timing` |
| core_clk insertion through the hierarchy | at most 595 ps | 570.4 ps | `make flat-timing` |
| core_clk skew at unscheduled flops | 100 ps | 109.1 ps (open) | `make flat-timing` |
| cfg_clk insertion | at most 420 ps | 216.7 ps | `make flat-timing` |
| rx_clk skew and insertion in each partition | 80 ps, 350 ps | 11.5 ps, 166.4 ps | `make flat-timing` |
| Scheduled offsets, partition F2 (+50 ps) | within 15 ps, at most 120 ps | +48.2 to +51.5 ps | `make offsets-fhrx_port` |
| Scheduled offsets, SRAM clocks (-80 ps) | within 15 ps | -73.0 to -110.5 ps, 8 of 16 out (open) | `make offsets-fhrx` |
| Scheduled offsets, bank arbiter (+60 ps), tracker bitmap (-40 ps) | within 15 ps | +49.7 to +74.0 ps, -53.0 to -39.8 ps | `make offsets-fhrx` |
| Hold buffers, partition / top | under 8% / 10% of cell area | 5.55% / 6.45% | `make area-fhrx_port`, `area-fhrx` |
| SLVT share, partition / top | at most 28% | 0.7% / 1.8% | `make area-fhrx_port`, `area-fhrx` |
| Partition utilization | 58% | 57.4% | `make area-fhrx_port` |
| Top plain channels | at most 12 µm | 5.67 µm | `make area-fhrx` |
| Partition static IR drop | 0.5% | 0.10% | runs/2026-12-20-port-signoff2.rst |
| DRC, LVS, partition | clean | 0 judged markers, LVS clean | runs/2026-12-20-port-signoff2.rst |
| Placed cells, both levels | about 202,000 | 269,931 without taps (open) | runs/2026-12-20-top-route.rst |
| Partition cells at synthesis | planned 23,000, at most 69,000 | 19,340 (FLOW_ENTRIES = 16) | sign-off |
| Top's own cells at synthesis | planned 36,000, at most 54,000 | 46,235 | sign-off |
| Drained REs per cycle (workload run) | at least 2.0 | 2.000 | bench, `+test=workload` |
| REs lost at ingest (workload run) | 0 | 0 | bench, `+test=workload` |
| Drain request to first RE | at most 7 cycles | 7 | bench, every run |
| Partition output to bank write | at most 5 cycles | 4 | assertion in grid_xbar |
| Bench runs | every run passes | 11 of 11 | sign-off, bench |
| Mutants caught, all and control | 85% and 70% | partition 86.7% and 70.0%; top 29/30 and 16/20 (first whole run) | sign-off, mutants |
| Line and branch coverage | 90% | 98.3% and 96.1% | runs/2026-12-20-port-signoff2.rst |
| Scan shift through every chain | every chain | 4 chains of the partition, 36 of the top | `make port-scan-sim`, `top-scan-sim` |

Open, each in signoff/pending with its figure: the SRAM clock offsets,
which routing moved up to 30.5 ps past their plan because the schedule is
tuned on placement estimates; the core_clk skew across the hierarchy, whose
cause is the partition's timing view: its latest register is one of the F2
registers scheduled 50 ps late, and the top's tree aligned that register,
not the partition's bulk, with the top's registers, so the partitions'
registers come about 50 ps early; two scan-port hold paths in flat timing at
FF, whose port budget in a flat netlist counts from the mean arrival over
both levels' registers, about 200 ps earlier than over the top's own; the
first of them, from `scan_in[35]`, misses hold by 4.8 ps at FF in the top's
own sign-off too, where the flow's report had +10.6 ps; the balance of cfg_clk and
core_clk at the top's registers (161 ps against the plan's 50 ps); the slew
at the core_clk test mux's select input, which the clock tree stage moved
195 µm from its inverter; and the total placed cell count. Of the mutants
that survive the bench, two need a FIFO entry read a full rx_clk cycle after
its write, which no traffic within the specification produced, two showed no
difference at any use in probes of every run and are argued equivalent at
the ports, and one (the flow stage's byte count during a stall,
rtl/port_flow.sv line 341) is reached by no run yet.

## Building

The test command is `make ci`, which continuous integration runs on every
landing: the lock, design, bench, mutants and coverage of both levels, the
partition through placement with its checks and its equivalence proof, and
early sign-off runs of both levels. `make model` runs the reference models
(outside CI). `make signoff` rebuilds both levels from the checkout to GDS
with their hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF),
runs the sign-off command on each level, and then our own checks: scan shift
through every chain of both levels, the four-state check, scheduled offsets,
hold-buffer area by group, SLVT share, utilization and channel widths, and
flat timing, each with its damaged-input case. On this machine the layout
takes about 20 minutes and the two sign-off runs about three hours.
Build output goes to `build/`, which may be a link to a cache folder.

The project needs, beside the OpenROAD flow scripts and the ASAP7 platform
that they carry:

- the machine's `signoff` command, which is the project's sign-off: only its
  SIGNOFF PASS counts as signed off;
- the team's synthesis, layout, simulation and equivalence programs, named
  with their versions and steps in tools/README.rst;
- Verilator for the testbench, and Rumur (Debian package `rumur`) for the
  reference models.
