# Kilauea-DET

Kilauea-DET is the uplink massive-MIMO detector of a radio-unit chip: 32
receive antennas, up to 8 users, one quarter of a 100 MHz carrier at 30 kHz.
For each tone it forms the matched filter, refines the estimate with up to
three Richardson steps against the regularised Gram matrix, and outputs
bias-corrected max-log LLRs of 6 bits, one tone every 32 cycles of a 1.0 GHz
core clock. It is built for ASAP7 with OpenROAD-flow-scripts as one top level,
`kdet_top`, and one hardened partition, `kdet_part`, placed four times, with
24 SRAM macros in all.

<img src="runs/kdet_part_route.png" width="160" alt="kdet_part routed, run kdet_part 08"> <img src="runs/kdet_top_route.png" width="420" alt="kdet_top routed, run kdet_top 10">

**Status: not signed off.** This pass added the gain passes of the
partition (design review C1, after RTL freeze), a designed clock trunk at the
top, a denser top grid and eight top scan chains. The partition with the gain
passes (run kdet_part 08) was built from synthesis to GDS and signed off
alone: setup +16.0 ps, hold +2.5 ps, clocks, IR drop (0.59%), RTL
comparison, DRC, LVS, routing, bench, coverage, mutants, gate-level
simulation and the frozen outline pass (27 checks), and signal slew fails on
one constant net (47 pins at 551 ps), whose fix is in the flow but not yet
built: `SIGNOFF FAIL kdet_part`, electrical only. The top was last signed off as
run kdet_top 11, on the views of the previous partition (kdet_part 07), where
the trunk took setup from -49.5 to -16.5 ps and left hold at FF (-22.4 ps),
the IR drop (5.3%), clock slew (79 ps at TT on 10 pins), port skew (one
register) and slew (2 pins at 322 ps) open. Its grid and clock leaves have
been changed since, on those figures, and the top on kdet_part 08 (run
kdet_top 12) reached global routing with no overflow, no setup, slew or load
violation and hold +4.8 ps by the flow's estimate, and was in detailed
routing at this commit. Flat timing and the clock tree over all levels have
not been measured again. Every miss stands in `signoff/pending` with its
figure.

## RTL freeze

The RTL is frozen with the partition outline of its 52% starting
utilization: a core of 98.064 x 231.39 um in a die of 100.224 x 233.55 um,
which never grows. Two changes followed, each for a finding (the
specification's RTL freeze section gives both): the gain passes in the
partition (commit 440263e, 75,101 cells at synthesis against 71,500, 55% of
the frozen core), and 24 scan ports at the top instead of 19 (commit
587436d, logic unchanged).

## Targets and results

Figures are sign-off's, with extracted parasitics, 5% OCV and the
specification's uncertainty, at the slow corner (SS) for setup and the fast
corner (FF) for hold unless stated. The partition's come from run kdet_part
08 (RTL of commit 440263e, flow of commit 0f6eb36, signed off at commit c47344c), the top's
from run kdet_top 11 (flow of commit 587436d with the west pins of 440263e)
on the views of kdet_part 07, and flat timing and the clock tree over all
levels from run own 02 (kdet_top 10 on kdet_part 06). The SRAM views are
typical only, so paths through the SRAMs are estimates, and the top is timed
by the partition's views. `runs/` holds the run table and records, and
`runs/signoff.csv` sign-off's figures of both levels.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tone interval, sustained workload with reloads | at most 32 cycles | 32 (steady mean 32.13), passes at most 928 cycles a round | bench `test=workload` |
| symbol time, quarter carrier, two reloads a partition a symbol | 35,714 cycles | 31,904 | bench `test=workload` |
| coupled users (design review C1) | level 7 decided as 7 at K = 2; SINR 4 after one step | both, bit-exact with the model | bench `test=coupled`, `model/test_model.py` |
| setup, `kdet_part` | 0 ps, every mode and corner | +16.0 ps (func, SS) | kdet_part 08 |
| hold, `kdet_part` | 0 ps, every mode and corner | +2.5 ps (FF) | kdet_part 08 |
| clocks, `kdet_part` | 60 ps clock slew at TT, port skew | pass (all 10 items) | kdet_part 08 |
| signal slew, `kdet_part` | 320 ps | 551 ps on 47 pins of one constant net (open) | kdet_part 08 |
| static IR drop, `kdet_part` | 0.75% in the partition | 0.59% | kdet_part 08 |
| RTL comparison, DRC, LVS, crossings, equivalence, `kdet_part` | sign-off's | pass | kdet_part 08 |
| coverage, `kdet_part` | 90% lines and branches | 100% lines, 99.4% branches | kdet_part 08 |
| setup, `kdet_top` | 0 ps | -16.5 ps (func, SS, 2 endpoints, open) | kdet_top 11 |
| hold, `kdet_top` | 0 ps | -22.4 ps (FF, 125 endpoints, func and shift; open) | kdet_top 11 |
| clock-pin slew, `kdet_top` | 60 ps at TT | 79.3 ps on 10 of 10,803 pins (open) | kdet_top 11 |
| port skew, `kdet_top` | 50 ps | 74 ps on one of 167 port registers (open) | kdet_top 11 |
| signal slew, `kdet_top` | 320 ps | 322 ps, 2 pins over (open) | kdet_top 11 |
| static IR drop, `kdet_top` | 1.75% at the top | VDD 5.3%, VSS 4.3% (open); 2.1% and 2.5% with the present grid on the same layout | kdet_top 11 |
| RTL comparison, `kdet_top` | sign-off's | passes | kdet_top 11 |
| LVS and routing, `kdet_top` | clean | LVS clean, no overflow, 0 router markers; DRC not finished | kdet_top 11 |
| `clk_core` groups at the top | means within the hold margin | 657 to 682 ps at SS (tree step of kdet_top 11); 677 to 699 ps on kdet_part 08's views | kdet_top 11, kdet_top 12 |
| flat timing, all levels | 0 ps | setup -49.5 ps, hold -80.3 ps (top), -57.3 ps across partition edges (open, before the trunk) | own 02 |
| clock tree, all levels | measured | `clk_core` 612 to 867 ps at SS, skew 254.7 ps (before the trunk) | own 02 |
| SLVT share | at most 25% of cells | 0.71% and 0.63% of the final netlists | own 02 |
| partition outline | frozen at 100.224 x 233.55 um | held; cells and macros 55.2% of the core at synthesis | kdet_part 08 |
| channel between partitions | at most 12 um | 10.03 um | kdet_top 03 |
| top outline | 1.6:1, long edge north | 461.808 x 288.63 um (1.60:1) | kdet_top 03 |
| scan chains | one clock each, none longer than a partition's | partition 4 x 2,012; top 7 of 1,500 to 1,506 and 292 (`clk_smp`) | kdet_part 08, kdet_top 11 |
| cells | about 118,000 | 75,101 a partition and 42,192 at the top at synthesis (LANES = 1: 57,270 a partition, at half the rate) | synthesis |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  design review table (`doc/design_review.rst`), the gain passes' review
  (G1 to G5) included.
- The LLR gain of coupled users (design review C1): gain passes through the
  Richardson unit after every table write, in the specification, the model,
  the RTL and the bench (`coupled`, `coupled_random`, `workload` with a
  reload of every group), all 12 bench runs passing on the RTL.
- The top's clock structure (`flow/top/clock_trunk.tcl`,
  `flow/top/clock_balance.tcl`), the reset hold that shift mode times (now
  repaired by the flow), the grid's reach over the strip, and the top's scan
  chains, none longer than a partition's (checked in the floorplan check).
- RTL comparison at the top (the flow keeps the RTL's registers).

Open (`signoff/pending` lists each with its figure):
- `kdet_part:electrical`: one constant net of the partition, an INVx1 behind a
  TIELO, drives 47 pins at 551 ps; the flow now turns such cells into tie
  cells before the floorplan (`flow/common/tie_constants.tcl`, 46 cells),
  and the partition must be rebuilt with it. Its hold at FF is +2.5 ps,
  less than the 4 to 6 ps that flat timing reads worse inside a block.
- `kdet_top:slack`, `kdet_top:clocks`, `kdet_top:electrical`, `kdet_top:ir`,
  `kdet_top:faults`, `flat_timing`: the figures of run kdet_top 11 and own
  02 above. The top must be rebuilt on kdet_part 08 with the present grid
  and clock leaves, and signed off.
- `gain_noise`: the SINR of the gain passes leaves out the noise that the
  steps carry over from other users (design review G2).
- The ECO stage for the last violations: a trial on the routed top rerouted
  every net and ended worse (setup -72.4 ps), so it is out of the flow (run
  kdet_top 11). It must keep the wires of untouched nets.
- A tone popped from the sample FIFO before a sample-domain flush but
  committed after it, for lack of a staging credit, opens a new round that
  the fresh stream joins. The bench does not reach it, because the gain
  passes also run when a partition is idle; with passes only before a
  slot's tone it dropped a group in the `resets` runs. The fix belongs in
  the dispatcher.
- The cell count is 2.8 times the plan (the specification's Size section).

## Tests

The test command is `bash .ci/run`. It runs the model's own checks, compares
the committed cases with the model, runs the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition's flow through global placement with its checks (scan chains
included), and `signoff run --early` on the partition's placed database and
on the top's synthesized netlist, whose partition views come from that
placed database (`VIEWS_FROM=gp`). It ends with a line `N passed, N failed`.
From a clean clone of commit 3fcf3d0 it took 27.0 minutes with all ten steps
passing (run CI 09). In this pass the function steps passed from a clean
clone of commit 4e547b4 (run CI 10, on a loaded machine: 11 and 23 minutes),
and the flow steps from a clone of commit 12f9975 (run CI 11); no single
run of all ten steps was made. The four-state step parses the RTL on one
thread, since Yosys's parallel parsing crashed about once in six runs (run
CI 07).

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
levels were built stage by stage. Each stage has a content stamp, so a stage
runs again when the content of its settings or scripts changes, and only
then.
