# Kilauea-DET

Kilauea-DET is the uplink massive-MIMO detector of a radio-unit chip: 32
receive antennas, up to 8 users, one quarter of a 100 MHz carrier at 30 kHz.
For each tone it forms the matched filter, refines the estimate with up to
three Richardson steps against the regularised Gram matrix, and outputs
bias-corrected max-log LLRs of 6 bits, one tone every 32 cycles of a 1.0 GHz
core clock. It is built for ASAP7 with OpenROAD-flow-scripts as one top level,
`kdet_top`, and one hardened partition, `kdet_part`, placed four times, with
24 SRAM macros in all.

<img src="runs/kdet_part_route.png" width="160" alt="kdet_part routed, run kdet_part 09"> <img src="runs/kdet_top_route.png" width="420" alt="kdet_top routed, run kdet_top 15, sixth closure">

**Status: not signed off; release 1.0 not made.** The partition is signed
off in both revisions, and the top's ECO revision is signed off; the base
top has passed every check, but not all in one run. The table gives the
latest whole run of each configuration:

| configuration | layout | whole run (tree) | verdict |
| --- | --- | --- | --- |
| `kdet_part` | kdet_part 10 | `--release`, commit 932ce71 | `SIGNOFF PASS kdet_part`, 29 checks |
| `kdet_part_eco` | ECO 03 on kdet_part 10 | `--release`, commit 932ce71 | `SIGNOFF PASS kdet_part_eco`, 30 checks |
| `kdet_top` | kdet_top 15, sixth closure, on kdet_part 10 | `--release`, commit 896a928 | `SIGNOFF FAIL`: 30 passed, `record` failed (power) |
| `kdet_top_eco` | kdet_top 15's sixth closure on ECO 03's views and GDS | `--record`, commit a88b208 | `SIGNOFF PASS kdet_top_eco`, 31 checks |

The base top's release run failed only its record: the power that it
measured, 209.9 mW with the four partitions, against the 37.1 mW recorded
by an earlier run whose `levels` check had failed, so that the partitions
were left out of its power. The figure was recorded again (`--only power
--record`, commit ccab5bf). The second release runs of both tops, on the
tree of commit ccab5bf, were cut off by a shutdown of the machine before
their last checks, and the build folder with the layouts was lost with it.

The partition, run kdet_part 10 (kdet_part 09 built again from an empty
build folder), meets setup by +14.6 ps and hold by +15.4 ps, IR drop 0.59%,
with clocks, slew, DRC, LVS, RTL comparison, equivalence, bench, coverage,
mutants and gate-level simulation passing. ECO 03, the half step for users
whose reciprocal is 4.0 or more, adds 12 cells to kdet_part 10's routed
database and moves none (setup +15.6 ps, hold +16.8 ps). The top, run
kdet_top 15, is kdet_top 14's route with six closures of the closure ECO
(`flow/eco/closure_eco.tcl`, `runs/top-15-closure.rst`); its sixth meets
setup by +11.0 ps at SS and hold by +10.3 ps at FF, with clocks, port skew,
slew, routing, LVS, DRC, IR drop, RTL comparison, equivalence, bench,
coverage, mutants, gate-level simulation, levels and all five planted
faults passing, and 209.9 mW at TT with the four partitions. The ECO top is
the same database timed on ECO 03's views: 0 cells added or moved, the same
slack. Flat timing over all levels on the final layouts, with both sides
of each crossing net joined (own 04), gives the same worst setup and hold as
sign-off and passes across the partitions' edges (+26.2 ps of hold at FF).

Open: a whole run that says `SIGNOFF PASS kdet_top`, and the release runs
of both tops; one `make signoff` from a clean checkout in one piece (run make
02 built both levels and signed off the partition, taken up once after a
fault of the Makefile); the SINR of the gain passes leaves out the noise carried
over from other users (`gain_noise` in `signoff/pending`); a tone committed
across a sample-domain flush can open a round that the fresh stream joins.
Each is listed under What is closed and what is open.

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
09 (flow of commit e0b60a5, views and sign-off with the configuration of
commit 2664d8c), repeated to the same figures by kdet_part 10 (flow of
commit ada6a89, sign-off at 0a69138); the ECO partition's from ECO 03
(script of commit 622f4c4, sign-off recorded in commit 932ce71); the top's
from the release run of kdet_top 15's sixth closure (closure script of
commit 1225bf9, run on the tree of commit ccab5bf) on kdet_part 10's views,
the ECO top's from its recorded run (tree of commit a88b208); flat timing,
the clock tree, scan shift and the SLVT share over all levels from the own
scripts on kdet_top 15's sixth closure with kdet_part 10 (sign-off's
netlists and extraction of both, crossing nets joined, run own 04). The SRAM views are typical only, so paths through the SRAMs
are estimates, and the top is timed by the partition's views. `runs/` holds
the run table and records, and `runs/signoff.csv` sign-off's figures of the
partition.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tone interval, sustained workload with reloads | at most 32 cycles | 32 (steady mean 32.13), passes at most 928 cycles a round | bench `test=workload` |
| symbol time, quarter carrier, two reloads a partition a symbol | 35,714 cycles | 31,904 | bench `test=workload` |
| coupled users (design review C1) | level 7 decided as 7 at K = 2; SINR 4 after one step | both, bit-exact with the model | bench `test=coupled`, `model/test_model.py` |
| setup, `kdet_part` | 0 ps, every mode and corner | +14.6 ps (func, SS) | kdet_part 09, 10 |
| hold, `kdet_part` | 0 ps, every mode and corner | +15.4 ps (FF) | kdet_part 09, 10 |
| clocks, `kdet_part` | 60 ps clock slew at TT, 50 ps port skew | 22.3 ps, 18.5 ps (all 10 items pass) | kdet_part 09 |
| signal slew, `kdet_part` | 320 ps | passes | kdet_part 09 |
| static IR drop, `kdet_part` | 0.75% in the partition | 0.59% | kdet_part 09 |
| RTL comparison, DRC, LVS, crossings, equivalence, gate-level simulation, `kdet_part` | sign-off's | pass | kdet_part 09 |
| coverage, `kdet_part` | 90% lines and branches | 100% lines, 99.4% branches | kdet_part 09 |
| power, `kdet_part` | reported | 43.2 mW at TT | kdet_part 09 |
| setup, `kdet_top` | 0 ps | +11.0 ps (func, SS) | kdet_top 15, sixth closure |
| hold, `kdet_top` | 0 ps | +10.3 ps (FF), +35.8 ps (SS) | kdet_top 15, sixth closure |
| clock-pin slew, `kdet_top` | 60 ps at TT | passes (the 2 pins of kdet_top 14 moved to a nearer leaf) | kdet_top 15, sixth closure |
| port skew, `kdet_top` | 50 ps | passes | kdet_top 15, sixth closure |
| signal slew, `kdet_top` | 320 ps | passes (electrical group) | kdet_top 15, sixth closure |
| static IR drop, `kdet_top` | 1.75% at the top | passes (VDD 1.47%, VSS 1.55% in kdet_top 14) | kdet_top 15, sixth closure |
| RTL comparison, equivalence, gate-level simulation, `kdet_top` | sign-off's | pass | kdet_top 15, sixth closure |
| power, `kdet_top` | reported | 209.9 mW at TT, the four partitions' 43.2 mW each included | kdet_top 15, sixth closure |
| ECO disturbance | at most 200 cells added or moved, each level | `kdet_part_eco` 12 added, 0 moved; `kdet_top_eco` 0, 0 | ECO 03, ECO top |
| setup and hold, ECO revision | 0 ps | partition +15.6 ps, +16.8 ps; top +11.0 ps, +10.3 ps | ECO 03, ECO top |
| LVS, routing and DRC, `kdet_top` | clean | pass (third closure: 11 shapes missing from the GDS, 34,103 router-check markers) | kdet_top 15, sixth closure |
| flat timing, all levels | 0 ps | setup +11.0 ps (func, SS), hold +10.3 ps (func, FF), both on the top's own paths; across partition edges hold +26.2 ps (FF) and +57.3 ps (SS); inside a partition +15.4 ps | own 04 |
| clock tree, all levels | measured | passes; `clk_core` skew 167.0 ps, insertion 597.1 to 764.2 ps at SS over 42,703 registers | own 04 |
| SLVT share | at most 25% of cells | 0.81% (partition) and 0.61% (top) of the final netlists | own 04 |
| partition outline | frozen at 100.224 x 233.55 um | held (goal `die_area_um2` passes) | kdet_part 09 |
| channel between partitions | at most 12 um | 10.03 um | kdet_top 03 |
| top outline | 1.6:1, long edge north | 461.808 x 288.63 um (1.60:1) | kdet_top 03 |
| scan chains | one clock each, none longer than a partition's | partition 4 x 2,012; top 7 of 1,500 to 1,506 and 292 (`clk_smp`) | kdet_part 09, kdet_top 13 |
| cells | about 118,000 | 75,096 a partition and 42,192 at the top at synthesis (LANES = 1: 57,270 a partition, at half the rate) | kdet_part 09, synthesis |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), the
  design review table (`doc/design_review.rst`, the gain passes' review G1
  to G5 included) and the integration notes (`doc/integration.rst`).
- The LLR gain of coupled users (design review C1): gain passes through the
  Richardson unit after every table write, in the specification, the model,
  the RTL and the bench, all bench runs passing on the RTL.
- The partition, signed off as run kdet_part 09 (`SIGNOFF PASS kdet_part`,
  28 checks, none pending), with 15 ps of hold left for flat timing, and
  rebuilt from an empty build folder as kdet_part 10 to the same figures.
- The closure ECO of the routed top (`flow/eco/closure_eco.tcl`, in the
  flow's final stage): clock sinks over the slew ceiling moved to a nearer
  leaf of their own root, hold buffers to 15 ps (25 ps at macro pins) on
  the flow's extraction, SLVT swaps where setup is under 10 ps, every net
  routed again, the router's 3 nm end stubs taken out, and nothing written
  after the extraction. kdet_top 15's sixth closure passes every check of
  sign-off but the record in its release run (setup +11.0 ps, hold +10.3
  ps).
- Flat timing over all levels (`scripts/flat_timing.sh`) now joins the two
  sides of each of the 952 nets across a partition's edge into one net
  (`scripts/spef_crossing.py`, tested by `scripts/test_spef_crossing.py` in
  CI); before, only the driver's side counted, and hold out of a partition
  read up to 60 ps too early (own 03). On kdet_top 15 all four own checks
  pass (own 04).
- The top's clock structure (`flow/top/clock_trunk.tcl`,
  `flow/top/clock_balance.tcl`), the reset hold that shift mode times, the
  grid's reach over the strip and the top's scan chains, none longer than a
  partition's.
- The ECO revision: the patch (`eco/`), applied by `make eco-rtl` to a copy
  of the frozen RTL, the model option and the case `eco_steps`; its layout
  on the partition (`make eco-part`, ECO 03: 12 cells added, 0 moved, two of
  them slew buffers) with `SIGNOFF PASS kdet_part_eco`, recorded; its views
  (`make eco-part-views`) and the top retimed on them (`make eco-top`,
  `SIGNOFF PASS kdet_top_eco`, recorded: 0 cells added or moved).
- Release runs: `signoff run --release` passes on both partition
  configurations; the base top's failed only the record of its power,
  since recorded again (table above).
- `make` no longer rewrites a signed-off GDS: a level's final stage merges
  its GDS only when it is missing or older than the final DEF (ORFS's
  `finish` merged it again on every call). The thread counts of the two
  runs that did not use eight are pinned (the top's final stage at 10, the
  partition's ECO at 6).
- The hand-off views of both revisions and both levels (`make handoff`,
  into `build/handoff/`), written from kdet_part 10, ECO 03 and kdet_top
  15's sixth closure (the ECO top retimed on it by `make eco-top`: setup
  +11.0 ps, hold +10.3 ps on the flow's extraction), and the integration
  notes (`doc/integration.rst`).

Open (`signoff/pending` lists each sign-off miss with its figure):
- No whole run has yet said `SIGNOFF PASS kdet_top`: its release run on
  the tree of commit 896a928 failed only the record of its power (recorded
  again since), and the second release runs of both tops, on the tree of
  commit ccab5bf, were cut off by a shutdown of the machine. Release 1.0 has
  not been made.
- `gain_noise`: the SINR of the gain passes leaves out the noise that the
  steps carry over from other users (design review G2).
- A tone popped from the sample FIFO before a sample-domain flush but
  committed after it, for lack of a staging credit, opens a new round that
  the fresh stream joins. The bench does not reach it, because the gain
  passes also run when a partition is idle; with passes only before a
  slot's tone it dropped a group in the `resets` runs. The fix belongs in
  the dispatcher.
- One `make signoff` from a clean checkout has not been run in one piece.
  Run make 02 (`runs/make-02-clean-signoff.rst`), on a clean clone of
  commit ccab5bf on an idle machine, built and signed off the partition
  (`SIGNOFF PASS kdet_part`, every recorded figure the same as kdet_part
  10's), then stopped at the top on a fault of the Makefile (ORFS under
  make's `-j2`), fixed with a second one in commits ed38f6e and 9b6b2a9.
  Taken up in the same clone, it built the top to GDS with kdet_top 15's
  figures (the same 1,350 hold buffers; setup +11.0 ps, hold +10.3 ps at FF
  on the flow's extraction). Its sign-off of the top had passed every
  check that had ended (drc, LVS, slack, levels among them) when this
  commit was made, with the planted faults and the record still running. By its stage times a whole run
  takes about 6 hours 20 minutes on this machine: the partition 2 hours,
  the top 2 hours 25 minutes, the top's sign-off about 1 hour 40 minutes,
  then the own checks. Run make 01 (`runs/make-01-clean-signoff.rst`) had
  repeated kdet_part 10 through global routing.
- `make handoff` from a clean checkout has not been run in one piece; the
  hand-off views were written by it on the built levels.
- The cell count is 2.8 times the plan (the specification's Size section).

## Tests

The test command is `bash .ci/run`. It runs the model's own checks, compares
the committed cases with the model, tests the flat-timing join of crossing
nets on small SPEFs (`scripts/test_spef_crossing.py`, bad inputs included),
runs the four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow
through global placement with its checks (scan chains included), and
`signoff run --early` on the partition's placed database and on the top's
synthesized netlist, whose partition views come from that placed database
(`VIEWS_FROM=gp`). It ends with a line `N passed, N failed`. The
partition's flow, the top's synthesis and the two early checks run as one
strand beside the two function runs, since neither reads the other's files.
From a clean clone of commit ccab5bf, with an empty HOME and at the lowest
priority beside the release runs of both tops, all eleven steps passed in
48.4 minutes, where the steps' own times add up to 93.6 minutes (run CI 16:
part function 852 s, top function 1,862 s, partition flow 2,290 s). Run CI
15, the same on commit b19daff, lost the partition's global placement to the
kernel's out-of-memory killer beside two sign-offs in their fault checks.
On an idle machine the ten steps of commit 3fcf3d0, one after another, took
27.0 minutes (run CI 09); no idle run of the present script has been made.
Later commits change the documents and `runs/`, which no CI step reads,
and the Makefile: ORFS is called with `-j1`, the top's final stage routes
at eight threads first, and `make signoff` runs the own checks four at a
time. CI's flow steps call ORFS through the same variables, which run make
02 used through every stage of both levels; `.ci/run` itself has not been
run on these commits. The four-state step parses the
RTL on one thread, since Yosys's parallel parsing crashed about once in six
runs (run CI 07).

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
