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
runs/2026-12-22-release.rst, ran `make signoff` once on that commit in a
fresh clone and signed off both levels with every one of our own checks
passing. The hand-off views of that release belong to b8d8925.

Since then four RTL faults have been mended (a stray register write at
power-up, a frame taken from inside another after an rx reset, and the
late-data events of frames without sections), and both levels have been
laid out again from the mended RTL, with changes to the flow's clock trees
and output buffers, and passed the sign-off command. The top has since been
laid out once more, with a slew repair of its clock tree, and passes it. The
Status below is of this checkout, not of the release.

For the chip team: the integration notes, doc/integration.rst, and the skew
schedule, doc/skew_schedule.rst. The hand-off views (GDS, LEF, Liberty at
SS, TT and FF, netlists with and without physical cells, SPEF, SDC of both
modes, scan chains and a manifest with checksums and the commit) are built,
not committed: `make signoff` writes them into `build/handoff/fhrx_port/`
and `build/handoff/fhrx/` (`make handoff` alone once the sign-off runs are
in the build folder).

## Status

Both levels are laid out to GDS from this checkout, the partition
`fhrx_port` at 117.50 x 59.13 µm of core (119.66 x 61.29 µm die) and the top
`fhrx` at 510.84 x 534.33 µm, and both pass the sign-off command (SIGNOFF
PASS, the partition with 27 checks passed and the top with 29). The design
is not signed off, because flat timing, one of our own checks, misses in
three places (Known issues below): slew against the constraints'
clock-path limit at one pin at SS, core_clk skew, and hold at FF; every
other own check passes. Every figure below comes from
runs/2026-12-24-clock-slew.rst: the RTL of commit b86eab4, the partition
laid out on commit 57ec0cd (the same DEF as on commit 4b70ab3) and the top
on commit 4b70ab3, the sign-off runs of both levels on those layouts, and
our own checks and the hand-off, run target by target in `make signoff`'s
order with the check files of commit f8eb434. Figures at SS include 5%
OCV and the setup uncertainty.

| Target | Required | Measured | Where |
|---|---|---|---|
| Partition setup WNS, func, SS / TT / FF | 0 or more | +117.5 / +203.7 / +248.5 ps, TNS 0 | sign-off |
| Partition hold WNS, func, SS / TT / FF | 0 or more | +32.7 / +19.6 / +11.5 ps, TNS 0 | sign-off |
| Partition setup / hold WNS, shift, SS / FF | 0 or more | +1,864.7 / +11.5 ps | sign-off |
| Top setup WNS, func, SS / TT / FF | 0 or more | +50.9 / +166.9 / +228.8 ps, TNS 0 | sign-off |
| Top hold WNS, func, SS / TT / FF | 0 or more | +32.0 / +18.6 / +10.1 ps, TNS 0 | sign-off |
| Top setup / hold WNS, shift, SS / TT / FF | 0 or more | setup +680.9 / +1,336.8 / +1,704.6 ps, hold +30.1 / +18.6 / +10.1 ps, TNS 0 | sign-off |
| Data slew, partition / top, SS | at most 200 ps | 162.4 / 181.2 ps | sign-off |
| Fanout, partition / top | at most 32 | 28 / 32 at the top's clock root buffer | sign-off |
| Clock slew at register clock pins, partition / top, TT | at most 60 ps | 40.5 / 42.3 ps | sign-off |
| Slew at every pin against the constraints (clock paths 80 ps, data 200 ps), both levels flat, SS / TT / FF, both modes | within the limit | **SS: 1 pin over, clkbuf_10_6__f__016277_/A at 81.1 ps (miss)**; TT: 77.4 ps at that pin; FF: 75.7 ps | `make flat-timing` |
| Port register skew, partition / top, SS | within 50 ps of the mean | 8.8 / 40.1 ps | sign-off |
| Flat timing, func, SS / TT / FF | 0 or more | setup +35.4 / +154.7 / +218.6 ps, hold +20.7 / +4.0 / **-9.0 ps at drain_data[26], 35 endpoints (miss)** | `make flat-timing` |
| Flat timing, shift, SS / TT / FF | 0 or more | setup +662.6 / +1,323.4 / +1,694.8 ps, hold +14.7 / +0.3 / **-7.9 ps at drain_data[26], 35 endpoints (miss)** | `make flat-timing` |
| core_clk insertion through the hierarchy | at most 595 ps | 593.1 ps | `make flat-timing` |
| core_clk skew at unscheduled flops | 100 ps | **101.7 ps (miss)** | `make flat-timing` |
| cfg_clk insertion | at most 420 ps | 207.1 ps | `make flat-timing` |
| cfg_clk against core_clk at the top's flops | within 50 ps (plan) | 0.7 ps later | `make flat-timing` |
| rx_clk skew and insertion in each partition | 80 ps, 350 ps | at most 9.0 ps, 158.1 ps | `make flat-timing` |
| Scheduled offsets, partition F2 (+50 ps) | within 15 ps, at most 120 ps | +47.9 to +48.7 ps | `make offsets-fhrx_port` |
| Scheduled offsets, SRAM clocks (-80 ps) | within 15 ps | -88.1 to -72.6 ps | `make skew-schedule` |
| Scheduled offsets, bank arbiter (+60 ps) | within 15 ps | +51.4 to +71.1 ps | `make skew-schedule` |
| Scheduled offsets, tracker bitmap (-40 ps) | within 15 ps | -43.7 to -32.1 ps | `make skew-schedule` |
| Hold buffers, partition / top | under 8% / 10% of cell area | 5.44% / 5.49% | `make area-fhrx_port`, `area-fhrx` |
| SLVT share, partition / top | at most 28% | 0.6% / 1.7% | `make area-fhrx_port`, `area-fhrx` |
| Partition utilization | 58% | 57.7% | `make area-fhrx_port` |
| Top plain channels | at most 12 µm | 5.67 µm | `make area-fhrx` |
| Die area, partition / top | at most 7,350 / 273,100 µm² | 7,334.2 / 272,957.1 µm² | sign-off, goals |
| Static IR drop, partition / top | 0.5% / 1.5% | 0.081% / 0.56% VDD, 0.58% VSS | sign-off |
| Power on the workload, TT | | 5.84 mW a partition; 144.16 mW for the block | sign-off |
| DRC and LVS, partition / top | clean | clean / 0 DRC violations, LVS clean | sign-off |
| Placed cells, both levels | about 202,000 (estimate) | 272,958 (8 x 24,823 + 74,374), planned size corrected to about 275,000 (open) | `make cell-budget`, the plan, Cell count |
| Partition cells at synthesis | first estimate 23,000; the limits' 46,000 is twice that, sign-off allows 69,000 | 19,291 (19,021 without buffers and ties) | sign-off, size |
| Top's own cells at synthesis | first estimate 18,000; the limits' 36,000 is twice that, sign-off allows 54,000 | 46,282 without buffers and ties (46,771 in all), over twice the estimate | sign-off, size |
| Drained REs per cycle (workload run) | at least 2.0 | 2.000 | bench, `+test=workload` |
| REs lost at ingest (workload run) | 0 | 0 | bench, `+test=workload` |
| Drain request to first RE | at most 7 cycles | 7 | bench, every run |
| Partition output to bank write | at most 5 cycles | 4 by design; its assertion held in every bench run | assertion in grid_xbar |
| Bench runs | every run passes | 11 of 11 | sign-off, bench |
| Gate-level runs, partition / top | every run passes | 22 of 22 / 22 of 22 | sign-off, gatesim |
| Mutants caught, all and control | 85% and 70% | partition 86.7% and 85.0%; top 29/30 and 16/20 | sign-off, mutants |
| Surviving mutants 95 and 105 | caught or shown equivalent | proved equivalent at their modules' outputs | `make mutant-proof` |
| Line and branch coverage | 90% | partition 98.3% and 96.4%; top 98.9% and 97.3% | sign-off, coverage |
| Scan shift through every chain | every chain | 4 chains of the partition, 36 of the top | `make port-scan-sim`, `top-scan-sim` |
| Four-state check after reset | nothing unknown, every partition register at its reset value | 0 of 15 control outputs over 4,000 cycles; 336 partition register reads at 0 from a power-up state with a captured write | `make four-state` |
| Partition registers after reset from random power-up states | every register at its reset value | 336 reads at 0 from each of 8 random starts in two states | `make random-start` (in CI) |
| Hand-off timing models against their netlists | within 5 ps or 5% | within it at every figure | `make handoff-models` |
| Hand-off timing models against flat timing | within 5 ps or 5% | within it at every figure; closest the fast clock to output at cfg_ack of u_port0, +6.4 ps against 9.3 ps | `make handoff-models-flat` |

Rows marked sign-off come from the whole runs of both levels; rows with a
`make` target from our own checks, run as `make signoff` runs them, on the
same layouts. The flat shift setup at SS is scan_clk's own group.

Open, each in signoff/pending with its figure and cause:

- The total placed cell count, 272,958 against the estimate of about
  202,000, whose breakdown by unit and by the cells the layout adds stands
  in the plan (Cell count), which corrects the planned size to about
  275,000.
- Three mutants that survive the bench. Two of them, 10 and 110, need a FIFO
  entry read a full rx_clk cycle after its write or a full FIFO, and one,
  109 (the flow stage's byte count during a stall, rtl/port_flow.sv line
  341), needs the port's output held for about 25 cycles. No run within the
  specification reached either, and a proof of the first two at the FIFO's
  outputs stayed undecided after 600 s. These three are argued, not proved.
  The other two survivors, the parser's slot reload (95) and the drain's
  stream reload (105), are proved equivalent by `make mutant-proof` at
  their modules' outputs. For 95, rec_slot is compared only while
  rec_valid is asserted, because the flow stage uses the slot only in a
  valid header record, as read from rtl/port_flow.sv.

## Known issues

These are misses of limits that the sign-off command does not judge. The
two slew items stay here by their names and not in signoff/pending; the
skew and hold misses also stand in signoff/pending (flat_core_clk_skew,
flat_hold_ff) with their figures and causes. Figures come from flat timing
of both levels on sign-off's parasitics (`make flat-timing`,
runs/2026-12-24-clock-slew.rst).

- **fhrx:electrical:slew/func/SS** and **fhrx:electrical:slew/shift/SS**:
  1 pin over the constraints' 80 ps on clock paths,
  `clkbuf_10_6__f__016277_/A` at 81.1 ps (1.1 ps over). Open. That buffer
  feeds the four flops of the divider's reset synchronizer, which the
  placer put in the west margin beside `u_port2`, together with the
  divider and the cfg_clk mux; its driver stands 125 µm east, on the other
  side of the partition, where no cell can stand between. The repair gives
  the driver BUFx24, and the wire runs on M6 and M7. The same pin read
  81.5 ps on the previous layout and 71.9 ps on a trial layout of this
  session with the same wire, whose neighbours differed; an LVT-to-SLVT
  swap of the driver, timed on this layout, would give 79.8 ps and was not
  taken. A lasting fix places the divider group near the core_clk root.
- **fhrx:electrical:slew/func/TT** and **fhrx:electrical:slew/shift/TT**:
  closed, 77.4 ps at the same pin (80 ps). The other pin of the report,
  `clkbuf_leaf_1__016277_/A` (91.6 ps at SS before), reads 46.0 ps.
- core_clk skew at unscheduled flops, 101.7 ps against 100 ps. Open. The
  latest flops are inside `u_port0` (its core_clk pin at 417.2 ps against
  376.9 ps at `u_port6`); the earliest are the top's, at 491.4 ps.
- Flat hold at FF, -9.0 ps (func) and -7.9 ps (shift), worst at the output
  `drain_data[26]`, 35 failing endpoints in each mode. Open. The top's own
  sign-off reads that output's hold at FF at +32.9 ps; the cause of the
  difference was not traced.

The layout of commit 66154f4, rebuilt from an empty build folder this
session, gives on sign-off's parasitics of this session: clock-path slew
91.7 ps, core_clk insertion 611.2 ps, skew 110.9 ps and flat hold at FF
-7.1 ps, where runs/2026-12-23-clock-closure.rst read 579.0 ps, 88.5 ps and
+10.0 ps on the layout of its own build folder; the difference was not
traced.

Near their bars, with margin less than 10%: the core_clk insertion through
the hierarchy at 593.1 ps of 595 ps, the top's clock tree root buffer at a
fanout of 32 (the top's placement and tree keep sign-off's own limit of 32,
while the flow's repair of logic works to 28), the partition's utilization
at 57.7% of its specified 58%, the top's die area, hold at FF, about 10 ps
at both levels in sign-off, and flat hold at TT, +4.0 ps (func) and
+0.3 ps (shift). Within 20%: the top's port register skew, 40.1 of 50 ps,
whose earliest port registers are those of the drain port.

## Building

The test command is `make ci`, which continuous integration runs on every
landing: the lock, design, bench, mutants and coverage of both levels, the
partition through placement with its checks and its equivalence proof,
early sign-off runs of both levels, the proofs that two surviving
mutants are equivalent (`make mutant-proof`), and the partition registers
after reset from eight random power-up states (`make random-start`). `make model` runs the reference models
(outside CI). `make signoff` rebuilds both levels from the checkout to GDS
with their views, runs the sign-off command on each level with `--record`
at `-j 14`, which writes the figures into runs/signoff.csv, and then our own
checks: scan shift through every chain of both levels, the four-state and random-start checks,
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

- the machine's `signoff` command, which is the project's sign-off: the
  design is signed off when it gives SIGNOFF PASS at both levels and our own
  checks pass;
- the team's synthesis, layout, simulation and equivalence programs, named
  with their versions and steps in tools/README.rst;
- Verilator for the testbench, and Rumur (Debian package `rumur`) for the
  reference models.
