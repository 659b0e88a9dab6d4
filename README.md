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

## Release 1.0

Release 1.0 is commit b8d8925, tagged `v1.0`. Its release check,
runs/2026-12-22-release.rst, ran `make signoff` once on that commit, in a
fresh clone with an empty build folder on a new machine: it built both
levels to GDS, ran the sign-off command's whole run on each, our own
checks and the hand-off views with their timing-model checks, and exited
with status 0 after 2 h 46 min.

- Signed off: the partition `fhrx_port` (SIGNOFF PASS, 26 checks passed)
  and the top `fhrx` (SIGNOFF PASS, 28 checks passed), in the functional
  and scan shift modes at SS, TT and FF. The `lock` check is not applicable
  in a clone outside the project's workspace; `signoff lock` passes in the
  working checkout, on the same limits files.
- Passed beside it: every one of our own checks (scan shift through all 36
  chains, the four-state check, scheduled offsets and the skew schedule,
  hold-buffer area, SLVT share, utilization, channels, flat timing, the
  mutant proofs and the cell budget), each rejecting its damaged input, and
  the timing models of both levels against their netlists and against flat
  timing, within 5 ps or 5%.
- Open: the rows of signoff/pending, listed under Status below.
- For the chip team: the integration notes, doc/integration.rst, and the
  skew schedule, doc/skew_schedule.rst. The hand-off views (GDS, LEF,
  Liberty at SS, TT and FF, netlists with and without physical cells, SPEF,
  SDC of both modes, scan chains and a manifest with checksums and the
  commit) are built, not committed: `make signoff` writes them into
  `build/handoff/fhrx_port/` and `build/handoff/fhrx/` (`make handoff`
  alone once the sign-off runs are in the build folder).

Commits after b8d8925 add the release record, these notes and the records
that the release check wrote (runs/signoff.csv, the skew schedule's endpoint
table, the top's picture); none of them changes a layout or a check.

## Status

Both levels are laid out to GDS from this checkout, the partition
`fhrx_port` at 117.72 x 59.13 µm of core (119.88 x 61.29 µm die) and the top
`fhrx` at 511.06 x 534.33 µm, and both are signed off. Every figure below
comes from the release check of runs/2026-12-22-release.rst: `make signoff`
from an empty build folder on commit b8d8925. Figures at SS include 5% OCV
and the setup uncertainty.

| Target | Required | Measured | Where |
|---|---|---|---|
| Partition setup WNS, func, SS / TT / FF | 0 or more | +64.6 / +176.8 / +231.0 ps, TNS 0 | sign-off |
| Partition hold WNS, func, SS / TT / FF | 0 or more | +32.5 / +18.7 / +11.2 ps, TNS 0 | sign-off |
| Partition setup / hold WNS, shift, SS / FF | 0 or more | +1,831.8 / +11.2 ps | sign-off |
| Top setup WNS, func, SS / TT / FF | 0 or more | +21.8 / +173.7 / +241.0 ps, TNS 0 | sign-off |
| Top hold WNS, func, SS / TT / FF | 0 or more | +34.4 / +20.0 / +11.0 ps, TNS 0 | sign-off |
| Top setup / hold WNS, shift, SS / TT / FF | 0 or more | setup +973.8 / +1,568.0 / +1,826.4 ps, hold +34.4 / +20.0 / +11.0 ps, TNS 0 | sign-off |
| Data slew, partition / top, SS | at most 200 ps | 163.6 / 162.7 ps | sign-off |
| Fanout, partition / top | at most 32 | 28 / 32 at the top's clock root buffer | sign-off |
| Clock slew, partition / top, TT | at most 60 ps | 41.8 / 53.9 ps | sign-off |
| Port register skew, partition / top, SS | within 50 ps of the mean | 8.9 / 27.2 ps | sign-off |
| Flat timing, func, SS / FF | 0 or more | setup +18.4 / +237.6 ps, hold +31.0 / +5.7 ps | `make flat-timing` |
| Flat timing, shift, SS / FF | 0 or more | setup +977.1 / +1,823.9 ps, hold +30.6 / +6.0 ps | `make flat-timing` |
| core_clk insertion through the hierarchy | at most 595 ps | 577.3 ps | `make flat-timing` |
| core_clk skew at unscheduled flops | 100 ps | 77.6 ps | `make flat-timing` |
| cfg_clk insertion | at most 420 ps | 191.6 ps | `make flat-timing` |
| cfg_clk against core_clk at the top's flops | within 50 ps (plan) | 23.8 ps earlier | `make flat-timing` |
| rx_clk skew and insertion in each partition | 80 ps, 350 ps | at most 10.2 ps, 162.6 ps | `make flat-timing` |
| Scheduled offsets, partition F2 (+50 ps) | within 15 ps, at most 120 ps | +46.1 to +49.3 ps | `make offsets-fhrx_port` |
| Scheduled offsets, SRAM clocks (-80 ps) | within 15 ps | -89.1 to -77.2 ps | `make skew-schedule` |
| Scheduled offsets, bank arbiter (+60 ps) | within 15 ps | +51.5 to +70.0 ps | `make skew-schedule` |
| Scheduled offsets, tracker bitmap (-40 ps) | within 15 ps | -54.3 to -38.1 ps | `make skew-schedule` |
| Hold buffers, partition / top | under 8% / 10% of cell area | 5.49% / 6.39% | `make area-fhrx_port`, `area-fhrx` |
| SLVT share, partition / top | at most 28% | 0.8% / 1.7% | `make area-fhrx_port`, `area-fhrx` |
| Partition utilization | 58% | 57.9% | `make area-fhrx_port` |
| Top plain channels | at most 12 µm | 5.67 µm | `make area-fhrx` |
| Die area, partition / top | at most 7,350 / 273,100 µm² | 7,347.4 / 273,072.6 µm² | sign-off, goals |
| Static IR drop, partition / top | 0.5% / 1.5% | 0.091% / 1.06% VDD, 0.92% VSS | sign-off |
| Power on the workload, TT | | 5.87 mW a partition; 144.46 mW for the block | sign-off |
| DRC and LVS, partition / top | clean | clean / 0 DRC violations, LVS clean | sign-off |
| Placed cells, both levels | about 202,000 (estimate) | 274,868 (8 x 24,964 + 75,156), planned size corrected to about 275,000 (open) | `make cell-budget`, the plan, Cell count |
| Partition cells at synthesis | first estimate 23,000; the limits' 46,000 is twice that, sign-off allows 69,000 | 19,340 (19,007 without buffers and ties) | sign-off, size |
| Top's own cells at synthesis | first estimate 18,000; the limits' 36,000 is twice that, sign-off allows 54,000 | 45,455 without buffers and ties (46,044 in all), over twice the estimate | sign-off, size |
| Drained REs per cycle (workload run) | at least 2.0 | 2.000 | bench, `+test=workload` |
| REs lost at ingest (workload run) | 0 | 0 | bench, `+test=workload` |
| Drain request to first RE | at most 7 cycles | 7 | bench, every run |
| Partition output to bank write | at most 5 cycles | 4 by design; its assertion held in every bench run | assertion in grid_xbar |
| Bench runs | every run passes | 11 of 11 | sign-off, bench |
| Gate-level runs, partition / top | every run passes | 22 of 22 / 22 of 22 | sign-off, gatesim |
| Mutants caught, all and control | 85% and 70% | partition 86.7% and 70.0%; top 29/30 and 16/20 | sign-off, mutants |
| Surviving mutants 94 and 104 | caught or shown equivalent | proved equivalent at their modules' outputs | `make mutant-proof` |
| Line and branch coverage | 90% | partition 98.3% and 96.1%; top 98.8% and 97.1% | sign-off, coverage |
| Scan shift through every chain | every chain | 4 chains of the partition, 36 of the top | `make port-scan-sim`, `top-scan-sim` |
| No control output unknown after reset | none | 0 of 15 over 4,000 cycles | `make four-state` |
| Hand-off timing models against their netlists | within 5 ps or 5% | worst 4.1 ps (partition), 0.9 ps (top) | `make handoff-models` |
| Hand-off timing models against flat timing | within 5 ps or 5% | worst 7.2 ps of a 14.9 ps bound (partition, 108 figures), 0.9 ps (top, 48 figures) | `make handoff-models-flat` |

Rows marked sign-off come from the whole runs of the release check; rows
with a `make` target from our own checks in the same `make signoff`, on
the same layouts. The flat shift setup at FF is the worst clock group,
scan_rx_clk7; scan_clk's own is +1,893.7 ps.

The clean run before it (runs/2026-12-21-signoff-clean.rst, commit
86a456d) failed the top on the slew of the net that carries `scan_mode` to
the core_clk test clock mux (208.8 ps against 200 ps), and its bank arbiter
group missed its plan (+35.6 ps at the earliest against +45). Commit
5cb3599 fixed both in the top's route stage: the nets that carry
`scan_mode` and `scan_en`, which case analysis holds in every mode, are
repaired for slew with the case lifted (218.4 ps to 164.3 ps), and the
SRAM clock ECO now retunes the bank arbiter chains as well. The same commit
is the only layout change since that run; the partition's layout is the
same bit for bit.

Open, each in signoff/pending with its figure and cause: the total
placed cell count, 274,868 against the estimate of about 202,000, whose
breakdown by unit and by the cells the layout adds stands in the plan
(Cell count), which corrects the planned size to about 275,000; and three
mutants that survive the bench. Two of them, 10 and 103, need a FIFO entry
read a full rx_clk cycle after its write or a full FIFO, and one, 108 (the
flow stage's byte count during a stall, rtl/port_flow.sv line 341), needs
the port's output held for about 25 cycles. No run within the specification
reached either, a stress run with all eight ports in step and two drains at
once included, and a proof of 10 and 103 at the FIFO's outputs stayed
undecided after 600 s. These three are argued, not proved. The other two
survivors, the parser's slot reload (94) and the drain's stream reload
(104), are proved equivalent by `make mutant-proof` at their modules'
outputs. For 94, rec_slot is compared only while rec_valid is asserted,
because the flow stage uses the slot only in a valid header record, as read
from rtl/port_flow.sv.

Near their bars, with margin less than 10%: the top's clock tree root
buffer at a fanout of 32 (the top's placement and tree keep sign-off's own
limit of 32, while the flow's repair of logic works to 28), the divider's
clock slew at 53.9 ps of 60 at TT, the tracker bitmap group 0.7 ps inside
its 15 ps, the partition's control mutants at 70.0% of 70%, the top's die
area, and the fast partition model's clock to output at `cfg_ack` of
`u_port0`, 7.0 ps over flat against its bound of 7.7 ps. Hold at FF is
about 11 ps, the flow's 10 ps margin; in flat timing it is 5.7 ps. The
partition's utilization is 57.9% of its specified 58%.

The balance of cfg_clk and core_clk meets the plan: cfg_clk reaches the
top's registers 23.8 ps before core_clk in flat timing (19.7 ps in the
run's mean arrivals, 519.7 against 539.5 ps).

## Building

The test command is `make ci`, which continuous integration runs on every
landing: the lock, design, bench, mutants and coverage of both levels, the
partition through placement with its checks and its equivalence proof,
early sign-off runs of both levels, and the proofs that two surviving
mutants are equivalent (`make mutant-proof`). `make model` runs the reference models
(outside CI). `make signoff` rebuilds both levels from the checkout to GDS
with their views, runs the sign-off command on each level with `--record`
at `-j 14`, which writes the figures into runs/signoff.csv, and then our own
checks: scan shift through every chain of both levels, the four-state check,
scheduled offsets and the skew schedule tables, hold-buffer area by group,
SLVT share, utilization and channel widths, flat timing, the mutant proofs
and the cell budget, each with its damaged-input case. Last it builds the
hand-off views and checks their timing models against their netlists and
against flat timing (`make handoff`, `make handoff-models`,
`make handoff-models-flat`, with their damaged-model cases). In the release
check the layout of both levels took 7 minutes from an empty build folder,
the partition's whole run 8 minutes, the top's 2 h 16 min, and the rest
16 minutes.
Build output goes to `build/`, which may be a link to a cache folder.

The project needs, beside the OpenROAD flow scripts and the ASAP7 platform
that they carry:

- the machine's `signoff` command, which is the project's sign-off: only its
  SIGNOFF PASS counts as signed off;
- the team's synthesis, layout, simulation and equivalence programs, named
  with their versions and steps in tools/README.rst;
- Verilator for the testbench, and Rumur (Debian package `rumur`) for the
  reference models.
