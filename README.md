# Kilauea-DET

Kilauea-DET is the uplink massive-MIMO detector of a radio-unit chip: 32
receive antennas, up to 8 users, one quarter of a 100 MHz carrier at 30 kHz.
For each tone it forms the matched filter, refines the estimate with up to
three Richardson steps against the regularised Gram matrix, and outputs
bias-corrected max-log LLRs of 6 bits, one tone every 32 cycles of a 1.0 GHz
core clock. It is built for ASAP7 with OpenROAD-flow-scripts as one top level,
`kdet_top`, and one hardened partition, `kdet_part`, placed four times, with
24 SRAM macros in all.

<img src="runs/kdet_part_route.png" width="160" alt="kdet_part routed, run kdet_part 06"> <img src="runs/kdet_top_route.png" width="420" alt="kdet_top routed, run kdet_top 10">

**Status: not signed off.** Both levels have been through scan stitching,
clock tree, routing, GDS and a complete `signoff run` in both modes. The
partition under the top passes 27 checks and leaves one open, the
comparison with the RTL (run kdet_part 06). Built again with its registers
kept as the RTL names them (run kdet_part 07), it passes every check of a
complete run, the comparison with the RTL included, and fails only on the
pending row that this pass makes stale; the top has not yet been built on
it. The top passes 23 checks and misses timing, clocks, slew, IR drop and the
RTL comparison (run kdet_top 10), and flat timing across the levels misses
too (run own 02).
Every miss stands in `signoff/pending` with its figure. Both levels' flows
now keep the RTL's registers at synthesis (commits b08e464 and d510efd),
which the routed top predates.

## RTL freeze

The RTL is frozen; its synthesized logic last changed in commit c29685f. The
partition's outline at freeze, which never grows, is the one that the 52%
starting utilization gives: a core of 98.064 x 231.39 um in a die of 100.224
x 233.55 um. Later RTL changes need a reason from a report, a review or a
failing test. One has been made since, for a failing test: the top's
simulation-only assertions are now held off from `scan_en` until the next
reset, because the final netlist's scan run in gate-level simulation fired
them (kdet_part 06). Synthesis sees no change (the specification's RTL
freeze section gives the check). The known open one is the LLR gain's
missing coupling term (design review C1).

## Targets and results

Figures are sign-off's, with extracted parasitics, 5% OCV and the
specification's uncertainty, at the slow corner (SS) for setup and the
fast corner (FF) for hold unless stated. The partition's come from run
kdet_part 06 (flow of commit fbe69cd, signed off again at commit 2aad078),
the top's from run kdet_top 10 (flow of commit 8e670c6, GDS merge of commit
6e053f3) on the views of kdet_part 06. The SRAM views are typical only, so
paths through the SRAMs are estimates, and the top is timed by the
partition's views, so its slack leaves out the paths inside the partitions.
The run records are in `runs/`, and `runs/signoff.csv` holds sign-off's
figures of both levels.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tone interval, sustained workload | at most 32 cycles | 32 (steady-state mean 32.03) | bench `test=workload` |
| symbol time, quarter carrier | 35,714 cycles | 30,680 | bench `test=workload` |
| setup, `kdet_part` | 0 ps, every mode and corner | +6.6 ps (func, SS) | kdet_part 06 |
| hold, `kdet_part` | 0 ps, every mode and corner | +4.3 ps (FF) | kdet_part 06 |
| clock-pin slew, `kdet_part` | 60 ps at TT | 35.5 ps | kdet_part 06 |
| clock latency and skew, `kdet_part` | sign-off's | 301 ps, 55 ps skew, 14 ps at ports | kdet_part 06 |
| setup, `kdet_top` | 0 ps | -49.5 ps (func, SS, 26 endpoints, open) | kdet_top 10 |
| hold, `kdet_top` | 0 ps | -79.8 ps (shift, SS, `rst_core_n`); -23.2 ps in func (SS), open | kdet_top 10 |
| clock-pin slew, `kdet_top` | 60 ps at TT | 144.4 ps on 99 of 10,795 pins (open) | kdet_top 10 |
| port skew, `kdet_top` | 50 ps | 85 ps at the LLR port registers (open) | kdet_top 10 |
| signal slew, `kdet_top` | 320 ps | 374 ps, 25 pins over (open) | kdet_top 10 |
| static IR drop, `kdet_part` | 2.5% per rail, 0.75% in the partition | 0.59% | kdet_part 06 |
| static IR drop, `kdet_top` | 1.75% at the top | VDD 11.4%, VSS 4.3% (open) | kdet_top 10 |
| power on the workload | none stated | 40.1 mW a partition; 196.8 mW the top with four | kdet_part 06, kdet_top 10 |
| DRC and LVS | clean | clean at both levels (the top's DRC on 273 of 1,363 windows) | kdet_part 06, kdet_top 10 |
| routing | no overflow, no marker | 0 and 0 at both levels | kdet_part 06, kdet_top 10 |
| SLVT share | at most 25% of cells | 0.71% and 0.63% of the final netlists | own 02 |
| flat timing, all levels | 0 ps | setup -49.5 ps, hold -80.3 ps (top), -57.3 ps across partition edges (open) | own 02 |
| clock tree, all levels | measured | `clk_core` insertion 612 to 867 ps at SS, skew 254.7 ps; `clk_smp` 171 to 182 ps | own 02 |
| partition starting utilization | 52% | 52.4% (98.064 x 231.39 um core) | kdet_part 03 |
| channel between partitions | at most 12 um | 10.03 um | kdet_top 03 |
| top outline | 1.6:1, long edge north | 461.808 x 288.63 um (1.60:1) | kdet_top 03 |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | kdet_part 06, kdet_top 10 |
| scan chains | by location, one clock each | partition 4 x 1,651; top 5,255, 5,250 and 290, in tree order; all 19 shift in simulation on the final netlists | own 02 |
| cells | about 118,000 | 327,972 at synthesis (4 x 71,445 + 42,192) | synthesis |
| mutants, `kdet_top` | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | kdet_top 10 |
| mutants, `kdet_part` | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | kdet_part 06 |
| coverage, `kdet_part` | 90% lines and branches | 100% lines, 99.2% branches | kdet_part 06 |
| coverage, `kdet_top` | 90% lines and branches | 99.9% lines, 99.4% branches | kdet_top 10 |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  design review table (`doc/design_review.rst`).
- Bit-exact reference model and its generated cases, RTL of both levels, the
  self-checking top testbench of ten runs and a partition bench of its own,
  all passing on the RTL and on the partition's final netlist, with coverage
  and mutants over the bars.
- RTL freeze, with the frozen partition outline.
- Both levels to GDS with stitched chains and a complete `signoff run` in
  `func` and `shift`: no router marker and clean DRC and LVS at both levels.
  The partition meets setup, hold, clocks, drop and power.
- Scan stitching by location, and at the top in the order of the built clock
  tree (`flow/common/scan_restitch.tcl`), with the chain trace in the
  floorplan check (`scripts/check_floorplan.tcl`).
- The own checks, all run from `make signoff` and on both final layouts (run
  own 02): scan shift through all 19 chains, SLVT share, flat timing and the
  clock tree over all levels (`scripts/`), and the four-state reset
  simulation (`scripts/fourstate.sh`).

Open (`signoff/pending` lists each with its figure):
- `kdet_part:rtl`: the partition under the top was synthesized with merged
  reset copies, joined array words and one-hot state machines, so sign-off
  cannot pair its registers with the RTL's. The flow now keeps them, and
  kdet_part 07 passes (setup +11.1 ps, hold +7.4 ps, 40.3 mW), but the top
  must be rebuilt on it.
- `kdet_top:slack`, `kdet_top:clocks`, `kdet_top:electrical`: the top's
  tree is 750 to 860 ps deep at the slow corner, and the derate on it costs
  setup and hold; clock slew behind the merge's skid clock gates and port
  skew at the LLR port registers miss; hold from `rst_core_n` misses in
  shift.
- `kdet_top:ir`: the first row above partition P3 reaches the grid only from
  afar (11.4% on VDD).
- `kdet_top:rtl`: the same synthesis causes as in the partition; the top's
  flow keeps its registers since commit d510efd, which passed the check on
  the synthesis netlist alone.
- `kdet_top:faults`: four of the five planted faults are caught; the
  flat-timing fault can only be judged once flat timing passes on the clean
  design.
- `flat_timing`: flat timing of all levels (run own 02) misses setup by
  49.5 ps and hold by 80.3 ps on the top's own paths, and hold by 57.3 ps on
  paths across a partition's edge, which neither level's sign-off sees. The
  clock tree over all registers spans 612 to 867 ps of insertion at SS
  (254.7 ps of skew), the top's registers about 100 ps after the
  partitions'.
- The LLR gain ignores coupling between users, so LLRs of strongly coupled
  users are biased even without noise (design review C1, `gain_coupling`).
- The cell count is 2.8 times the plan (see the Size section of the
  specification).

## Tests

The test command is `bash .ci/run`. It runs the model's own checks, compares
the committed cases with the model, runs the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition's flow through global placement with its checks (scan chains
included), and `signoff run --early` on the partition's placed database and
on the top's synthesized netlist, whose partition views come from that
placed database (`VIEWS_FROM=gp`). It ends with a line `N passed, N failed`.
From a clean clone of commit 3fcf3d0 it took 27.0 minutes with all ten steps
passing (run CI 09). The four-state step parses the RTL on one thread, since
Yosys's parallel parsing crashed about once in six runs (run CI 07).

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 platform, Verilator,
Icarus Verilog, KLayout and Python 3 with numpy.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `part/` the partition, `top/` the top, `models/` simulation models of the SRAM macros |
| `tb/` | testbench of `kdet_top`, four-state and scan benches |
| `model/` | reference model and case generator |
| `tests/` | generated cases, fault patches for the own checks |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks of each level |
| `scripts/` | floorplan check, four-state simulation and the own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

`make top` builds both levels through placement, `make ci` runs the landing
checks, and `make signoff` takes every level to GDS and runs `signoff run` on
each, then the own checks. It has not been run through in one piece: the
levels were built stage by stage, and the partition under the top (kdet_part
06) predates the partition's current synthesis hook, so `make signoff` would
now rebuild both levels from synthesis.
