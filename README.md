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
`fhrx` at 511.06 x 534.33 µm. The partition's figures come from its layout
of commit f274037 and its sign-off in runs/2026-12-20-port-signoff2.rst. The
top's come from its layout of commit 641cc34 (runs/2026-12-21-top-route-scan-grid.rst,
then the ECO of runs/2026-12-21-top-input-eco.rst), its fourth whole sign-off
run (runs/2026-12-21-top-signoff4.rst) and our own checks on that layout, as
each row names. Figures at SS include 5% OCV and the setup uncertainty.

The partition `fhrx_port` is signed off: SIGNOFF PASS with 27 checks on its
second layout (runs/2026-12-20-port-signoff2.rst). The top `fhrx` is not signed off. Its fourth whole run, on the layout of
commit 641cc34 (runs/2026-12-21-top-signoff4.rst), ended SIGNOFF FAIL with 28
checks passed and one failed: `levels`, which needs a whole run of the
partition on the same GDS under `build/signoff/fhrx_port`. On the new machine
that this run was made on, that folder held only a parasitics run of the
partition, made for flat timing. The partition's layout is that of commit
f274037, which its own whole run signed off. Every other check passed,
among them the two that failed in the third run: port skew at SS is 46.5 ps
against 50 ps, and static IR drop 0.57% on VDD and 0.59% on VSS against
1.5%. Its power figure, 97.1 mW, leaves the partitions out, since each
counts with its own run's power; with that run beside it, a run of the
power check alone gave 144.4 mW. After the run, the partition's whole run
on this GDS said SIGNOFF PASS again, and with it beside the top a run of `levels` alone
(`--only levels`) passed the partition's item; the record gives both. A
whole run of the top with the partition's run beside it, as `make signoff`
orders them, is still needed for its SIGNOFF PASS, and nothing stands in
signoff/pending for it. Its power figure will then differ from the one in
runs/signoff.csv, so that run has to write its figures (`--record`).

| Target | Required | Measured | Where |
|---|---|---|---|
| Partition setup WNS, func, SS / TT / FF | 0 or more | +111.7 / +202.2 / +248.8 ps, TNS 0 | runs/2026-12-20-port-signoff2.rst |
| Partition hold WNS, func, SS / TT / FF | 0 or more | +31.9 / +18.6 / +11.2 ps, TNS 0 | runs/2026-12-20-port-signoff2.rst |
| Partition setup / hold WNS, shift, SS / FF | 0 or more | +1,848.0 / +11.2 ps | runs/2026-12-20-port-signoff2.rst |
| Top setup WNS, func, SS / TT / FF | 0 or more | +44.9 / +171.9 / +239.5 ps, TNS 0 | runs/2026-12-21-top-signoff4.rst |
| Top hold WNS, func, SS / TT / FF | 0 or more | +33.6 / +18.7 / +10.6 ps, TNS 0 | runs/2026-12-21-top-signoff4.rst |
| Top setup / hold WNS, shift, SS / TT / FF | 0 or more | setup +1,151.0 / +1,667.7 / +1,860.8 ps, hold +33.6 / +18.7 / +9.9 ps, TNS 0 | runs/2026-12-21-top-signoff4.rst |
| Flat timing, func, SS / FF | 0 or more | setup +27.2 / +228.2 ps, hold +31.9 / +10.6 ps | `make flat-timing` |
| Flat timing, shift, SS / FF | 0 or more | setup +1,140.8 / +1,950.1 ps, hold +31.9 / +10.0 ps | `make flat-timing` |
| core_clk insertion through the hierarchy | at most 595 ps | 561.0 ps | `make flat-timing` |
| core_clk skew at unscheduled flops | 100 ps | 75.5 ps | `make flat-timing` |
| cfg_clk insertion | at most 420 ps | 265.8 ps | `make flat-timing` |
| rx_clk skew and insertion in each partition | 80 ps, 350 ps | at most 11.5 ps, 166.8 ps | `make flat-timing` |
| Scheduled offsets, partition F2 (+50 ps) | within 15 ps, at most 120 ps | +48.2 to +51.5 ps | `make offsets-fhrx_port` |
| Scheduled offsets, SRAM clocks (-80 ps) | within 15 ps | -86.3 to -75.0 ps | `make offsets-fhrx` |
| Scheduled offsets, bank arbiter (+60 ps), tracker bitmap (-40 ps) | within 15 ps | +52.6 to +68.2 ps, -50.9 to -37.5 ps | `make offsets-fhrx` |
| Hold buffers, partition / top | under 8% / 10% of cell area | 5.55% / 5.73% | `make area-fhrx_port`, `area-fhrx` |
| SLVT share, partition / top | at most 28% | 0.7% / 1.1% | `make area-fhrx_port`, `area-fhrx` |
| Partition utilization | 58% | 57.4% | `make area-fhrx_port` |
| Top plain channels | at most 12 µm | 5.67 µm | `make area-fhrx` |
| Static IR drop, partition / top | 0.5% / 1.5% | 0.10% / 0.57% VDD, 0.59% VSS | sign-off runs |
| DRC and LVS, partition / top | clean | clean / 0 DRC violations, LVS clean | sign-off runs |
| Port register skew at the top, SS | within 50 ps of the mean | 46.5 ps at u_sym.frame_scaled_q[10] | runs/2026-12-21-top-signoff4.rst |
| Placed cells, both levels | about 202,000 | 268,021 without taps (open) | runs/2026-12-21-top-route-scan-grid.rst |
| Partition cells at synthesis | planned 23,000, at most 69,000 | 19,340 (FLOW_ENTRIES = 16) | sign-off |
| Top's own cells at synthesis | planned 36,000, at most 54,000 | 45,455 without buffers and ties (46,044 in all) | sign-off |
| cfg_clk against core_clk at the top's flops | within 50 ps (plan) | 132 ps later (open) | runs/2026-12-21-top-route-scan-grid.rst |
| Drained REs per cycle (workload run) | at least 2.0 | 2.000 | bench, `+test=workload` |
| REs lost at ingest (workload run) | 0 | 0 | bench, `+test=workload` |
| Drain request to first RE | at most 7 cycles | 7 | bench, every run |
| Partition output to bank write | at most 5 cycles | 4 | assertion in grid_xbar |
| Bench runs | every run passes | 11 of 11 | sign-off, bench |
| Mutants caught, all and control | 85% and 70% | partition 86.7% and 70.0%; top 29/30 and 16/20 | sign-off, mutants |
| Surviving mutants 94 and 104 | caught or shown equivalent | proved equivalent at their modules' outputs | `make mutant-proof` |
| Line and branch coverage | 90% | 98.3% and 96.1% | runs/2026-12-20-port-signoff2.rst |
| Scan shift through every chain | every chain | 4 chains of the partition, 36 of the top | `make port-scan-sim`, `top-scan-sim` |
| No control output unknown after reset | none | 0 of 15 over 4,000 cycles | `make four-state` |

The rows of our own checks (`make ...`) were run on the layout of commit
641cc34, flat timing with the netlist and parasitics of the top's fourth
whole run and of a parasitics run of the partition (`--only parasitics`).

Open, each in signoff/pending with its figure: the total placed cell count;
the balance of cfg_clk and core_clk at the top's registers (132 ps at SS in
the flow's report, 124.8 ps in flat timing, against the plan's 50 ps), whose
purpose, few hold cells on the 2:1 paths, is met with 11.8 µm² of them, and
which three trials at the clock tree did not improve
(runs/2026-12-21-cfg-balance-trials.rst); and three mutants that survive the
bench. Two of them need a FIFO entry read a full rx_clk cycle after its
write, which no traffic within the specification produced, and one (the flow
stage's byte count during a stall, rtl/port_flow.sv line 341) needs the
port's output held for about 25 cycles, which probes at 1.0 GHz never
reached and which the workload run catches once the core period exceeds
1.67 ns. These three are argued, not proved. The other two survivors, the
parser's slot reload (94) and the drain's stream reload (104), are proved
equivalent by `make mutant-proof` at their modules' outputs. For 94,
rec_slot is compared only while rec_valid is asserted, because the flow
stage uses the slot only in a valid header record, as read from
rtl/port_flow.sv.

## Building

The test command is `make ci`, which continuous integration runs on every
landing: the lock, design, bench, mutants and coverage of both levels, the
partition through placement with its checks and its equivalence proof,
early sign-off runs of both levels, and the proofs that two surviving
mutants are equivalent (`make mutant-proof`). `make model` runs the reference models
(outside CI). `make signoff` rebuilds both levels from the checkout to GDS
with their hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF),
runs the sign-off command on each level, and then our own checks: scan shift
through every chain of both levels, the four-state check, scheduled offsets,
hold-buffer area by group, SLVT share, utilization and channel widths, and
flat timing, each with its damaged-input case. On this machine the layout
of both levels took under ten minutes from an empty build folder, and the
top's whole sign-off run took about three and a quarter hours at `-j 14`.
Build output goes to `build/`, which may be a link to a cache folder.

The project needs, beside the OpenROAD flow scripts and the ASAP7 platform
that they carry:

- the machine's `signoff` command, which is the project's sign-off: only its
  SIGNOFF PASS counts as signed off;
- the team's synthesis, layout, simulation and equivalence programs, named
  with their versions and steps in tools/README.rst;
- Verilator for the testbench, and Rumur (Debian package `rumur`) for the
  reference models.
