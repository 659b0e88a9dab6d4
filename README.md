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
top's come from its layout of commit 95ed02d (runs/2026-12-20-top-route-eco.rst),
its third whole sign-off run (runs/2026-12-21-top-signoff3.rst) and our own checks
on that layout, as each row names. Figures at SS include 5% OCV and the
setup uncertainty.

The partition `fhrx_port` is signed off: SIGNOFF PASS with 27 checks on its
second layout (runs/2026-12-20-port-signoff2.rst). The top `fhrx` is not
signed off. Its third whole run on the layout of commit 95ed02d
(runs/2026-12-21-top-signoff3.rst) ended SIGNOFF FAIL: 27 checks passed,
and clocks and ir failed on three items.

- clocks, port skew at SS: 58.7 ps against 50 ps. A bank arbiter register
  that the skew schedule clocks 60 ps late ends scan chain 34, so it drives
  scan_out[34], which the functional constraints bound, and its clock counts
  against the port registers' mean. The next layout must end no chain on a
  scheduled register.
- ir, static drop: 1.65% on VDD and 1.76% on VSS against 1.5%. The 145 mW
  enter only at each rail's 12 pin shapes on M9, and the worst points lie
  between them. The next layout needs more supply pins on the M9 straps, or
  wider M8 and M9 straps.

The two rows under `fhrx:ir` and the one under `fhrx:clocks` in
signoff/pending give these figures. They were added after the run, so they
did not count in its verdict.

| Target | Required | Measured | Where |
|---|---|---|---|
| Partition setup WNS, func, SS / TT / FF | 0 or more | +111.7 / +202.2 / +248.8 ps, TNS 0 | runs/2026-12-20-port-signoff2.rst |
| Partition hold WNS, func, SS / TT / FF | 0 or more | +31.9 / +18.6 / +11.2 ps, TNS 0 | runs/2026-12-20-port-signoff2.rst |
| Partition setup / hold WNS, shift, SS / FF | 0 or more | +1,848.0 / +11.2 ps | runs/2026-12-20-port-signoff2.rst |
| Top setup WNS, func, SS / TT / FF | 0 or more | +44.1 / +166.3 / +229.0 ps, TNS 0 | runs/2026-12-21-top-signoff3.rst |
| Top hold WNS, func, SS / TT / FF | 0 or more | +21.9 / +19.4 / +10.4 ps, TNS 0 | runs/2026-12-21-top-signoff3.rst |
| Top setup / hold WNS, shift, SS / FF | 0 or more | +850.2 / +9.3 ps | runs/2026-12-21-top-signoff3.rst |
| Flat timing, func, SS / FF | 0 or more | setup +34.1 / +221.8 ps, hold +22.1 / +10.4 ps | `make flat-timing` |
| Flat timing, shift, SS / FF | 0 or more | setup +841.1 / +1,821.5 ps, hold +22.1 / +10.4 ps | `make flat-timing` |
| core_clk insertion through the hierarchy | at most 595 ps | 572.1 ps | `make flat-timing` |
| core_clk skew at unscheduled flops | 100 ps | 81.8 ps | `make flat-timing` |
| cfg_clk insertion | at most 420 ps | 222.2 ps | `make flat-timing` |
| rx_clk skew and insertion in each partition | 80 ps, 350 ps | 11.5 ps, 166.4 ps | `make flat-timing` |
| Scheduled offsets, partition F2 (+50 ps) | within 15 ps, at most 120 ps | +48.2 to +51.5 ps | `make offsets-fhrx_port` |
| Scheduled offsets, SRAM clocks (-80 ps) | within 15 ps | -86.0 to -73.0 ps | `make offsets-fhrx` |
| Scheduled offsets, bank arbiter (+60 ps), tracker bitmap (-40 ps) | within 15 ps | +49.1 to +72.8 ps, -52.1 to -39.2 ps | `make offsets-fhrx` |
| Hold buffers, partition / top | under 8% / 10% of cell area | 5.55% / 5.75% | `make area-fhrx_port`, `area-fhrx` |
| SLVT share, partition / top | at most 28% | 0.7% / 1.2% | `make area-fhrx_port`, `area-fhrx` |
| Partition utilization | 58% | 57.4% | `make area-fhrx_port` |
| Top plain channels | at most 12 µm | 5.67 µm | `make area-fhrx` |
| Static IR drop, partition / top | 0.5% / 1.5% | 0.10% / 1.65% VDD, 1.76% VSS (open) | sign-off runs |
| DRC and LVS, partition / top | clean | clean / DRC and LVS checks passed | sign-off runs |
| Port register skew at the top, SS | within 50 ps of the mean | 58.7 ps, one register (open) | runs/2026-12-21-top-signoff3.rst |
| Placed cells, both levels | about 202,000 | 268,870 without taps (open) | runs/2026-12-20-top-route-eco.rst |
| Partition cells at synthesis | planned 23,000, at most 69,000 | 19,340 (FLOW_ENTRIES = 16) | sign-off |
| Top's own cells at synthesis | planned 36,000, at most 54,000 | 46,044 | sign-off |
| cfg_clk against core_clk at the top's flops | within 50 ps (plan) | 158 ps later (open) | `make top-route-report` |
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

Open, each in signoff/pending with its figure: the total placed cell count;
the balance of cfg_clk and core_clk at the top's registers (158 ps against the
plan's 50 ps), whose purpose, few hold cells on the 2:1 paths, is met with
13.6 µm² of them, and which three trials at the clock tree did not improve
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

The top's port skew and static IR drop (rows under `fhrx:clocks` and
`fhrx:ir`) keep it from SIGNOFF PASS, and a new layout is needed for both.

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
takes about 20 minutes and the two sign-off runs about five hours.
Build output goes to `build/`, which may be a link to a cache folder.

The project needs, beside the OpenROAD flow scripts and the ASAP7 platform
that they carry:

- the machine's `signoff` command, which is the project's sign-off: only its
  SIGNOFF PASS counts as signed off;
- the team's synthesis, layout, simulation and equivalence programs, named
  with their versions and steps in tools/README.rst;
- Verilator for the testbench, and Rumur (Debian package `rumur`) for the
  reference models.
