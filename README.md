# Kilauea-DET

Kilauea-DET is the uplink massive-MIMO detector of a radio-unit chip: 32
receive antennas, up to 8 users, one quarter of a 100 MHz carrier at 30 kHz.
For each tone it forms the matched filter, refines the estimate with up to
three Richardson steps against the regularised Gram matrix, and outputs
bias-corrected max-log LLRs of 6 bits, one tone every 32 cycles of a 1.0 GHz
core clock. It is built for ASAP7 with OpenROAD-flow-scripts as one top level,
`kdet_top`, and one hardened partition, `kdet_part`, placed four times, with
24 SRAM macros in all.

<img src="runs/kdet_part_route.png" width="160" alt="kdet_part routed, run make 03"> <img src="runs/kdet_top_route.png" width="420" alt="kdet_top routed, run make 03">

**Status: release 1.0, signed off at both levels in both revisions; one
`make signoff` from a clean checkout signs off both levels.** Run make 03
(`runs/make-03-clean-signoff.rst`) ran `make signoff` in one piece on a
fresh clone of commit 453acd9 with an empty build folder: it built both
levels from synthesis to GDS, gave `SIGNOFF PASS kdet_part` (28 checks) and
`SIGNOFF PASS kdet_top` (30 checks, planted faults included), and every own
check passed, in 3 hours 39 minutes on an idle machine, with every recorded
figure the same as release 01's. Run
release 01 (`runs/release-01-release-1.0.rst`) ran `signoff run --release`
on the four configurations with the project's tree at commit 1a1d0b8, on
the layouts that `make` built from a clean clone (run make 02):

| configuration | layout | release run (tree) | verdict |
| --- | --- | --- | --- |
| `kdet_part` | make 02's partition (kdet_part 10's figures) | `--release`, commit 1a1d0b8 | `SIGNOFF PASS kdet_part`, 29 checks |
| `kdet_part_eco` | make 02's ECO partition (ECO 03's figures) | `--release`, commit 1a1d0b8 | `SIGNOFF PASS kdet_part_eco`, 30 checks |
| `kdet_top` | make 02's top (kdet_top 15's sixth closure, figure for figure) | `--release`, commit 1a1d0b8 | `SIGNOFF PASS kdet_top`, 31 checks |
| `kdet_top_eco` | make 02's ECO top (`make eco-top` on the ECO partition) | `--release`, commit 1a1d0b8 | `SIGNOFF PASS kdet_top_eco`, 32 checks |

Every figure of the four runs lies within the tolerance of
`runs/signoff.csv`. Commit 91c66de then added checks for three surviving
mutants to the `corners`, `sparse` and `malformed` runs of the bench (bench
02); sign-off's function groups and gate-level simulation pass on its tree
for all four configurations, and release runs on its tree (run release
02, `runs/release-02-bench-02.rst`) again say `SIGNOFF PASS` for
`kdet_part`, `kdet_part_eco` and `kdet_top`, with the same figures. The ECO
top's release run on that tree was stopped before its verdict, so its
release stands on the tree of commit 1a1d0b8. The partition meets setup by +14.6 ps and hold by +15.4
ps, IR drop 0.59%, with clocks, slew, DRC, LVS, RTL comparison,
equivalence, bench, coverage, mutants and gate-level simulation passing.
The ECO revision, the half step for users whose reciprocal is 4.0 or more,
adds 12 cells to the routed partition and moves none (setup +15.6 ps, hold
+16.8 ps); the ECO top adds or moves none. The top, kdet_top 14's route with
six closures of the closure ECO (`flow/eco/closure_eco.tcl`,
`runs/top-15-closure.rst`), meets setup by +11.0 ps at SS and hold by +10.3
ps at FF, with clocks, port skew, slew, routing, LVS, DRC, IR drop (1.60%),
RTL comparison, equivalence, bench, coverage, mutants, gate-level
simulation, levels and all five planted faults passing, and 209.9 mW at TT
with the four partitions. The own checks on the released layouts (run own
05: flat timing over all levels with both sides of each crossing net
joined, the clock tree, scan shift through every chain, SLVT share) pass,
with the same worst setup and hold as sign-off.

Open, each listed under What is closed and what is open: the
SINR of the gain passes leaves out the noise carried over from other users
(`gain_noise` in `signoff/pending`); a tone committed across a sample-domain
flush can open a round that the fresh stream joins; in sign-off's RTL
comparison, 5 of the partition's 24,931 compare points (7 in the ECO
revision) and 2 of the top's 33,610 rest on 20,000 random cycles, not on a
proof; three mutants of sign-off's draw survive, none of which can change a
port with legal inputs (bench 02).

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
corner (FF) for hold unless stated. They come from run release 01, the
release runs of all four configurations with the tree at commit 1a1d0b8,
on the layouts of run make 02 (`make` from a clean clone of commit ccab5bf,
its top taken up at commit 9b6b2a9): the partition's flow of kdet_part 10,
the ECO script of ECO 03 and the top's closure of kdet_top 15's sixth, each
with the figures of the run it repeats. Flat timing, the clock tree, scan
shift and the SLVT share over all levels come from the own scripts on the
released netlists and extraction of both levels, crossing nets joined (run
own 05). The SRAM views are typical only, so paths through the SRAMs are
estimates, and sign-off times the top on the partition's views. `runs/`
holds the run table and records, and `runs/signoff.csv` sign-off's
recorded figures of each configuration. Run make 03 (`make signoff` in
one piece from a clean clone of commit 453acd9) gave the same figures for
`kdet_part` and `kdet_top` and the same own-check results, on the same
final DEF and netlist of each level.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tone interval, sustained workload with reloads | at most 32 cycles | 32 (steady mean 32.13), passes at most 928 cycles a round | bench `test=workload` |
| symbol time, quarter carrier, two reloads a partition a symbol | 35,714 cycles | 31,904 | bench `test=workload` |
| coupled users (design review C1) | level 7 decided as 7 at K = 2; SINR 4 after one step | both, bit-exact with the model | bench `test=coupled`, `model/test_model.py` |
| setup, `kdet_part` | 0 ps, every mode and corner | +14.6 ps (func, SS) | release 01 |
| hold, `kdet_part` | 0 ps, every mode and corner | +15.4 ps (FF) | release 01 |
| clocks, `kdet_part` | 60 ps clock slew at TT, 50 ps port skew | 22.3 ps, 18.5 ps (all 10 items pass) | release 01 |
| signal slew, `kdet_part` | 320 ps | passes | release 01 |
| static IR drop, `kdet_part` | 0.75% in the partition | 0.59% | release 01 |
| RTL comparison, DRC, LVS, crossings, equivalence, gate-level simulation, `kdet_part` | sign-off's | pass (RTL comparison: 5 of 24,931 compare points on random cycles, not proved) | release 01 |
| coverage, `kdet_part` | 90% lines and branches | 100% lines, 99.4% branches | release 01 |
| mutants, both levels | 85% of all, 70% of control logic | partition 96.7% and 100%; top 100% and 90% (survivors 25, 94 and 98, none visible at the ports) | bench 02 (release 01: 93.3%) |
| power, `kdet_part` | reported | 43.2 mW at TT | release 01 |
| setup, `kdet_top` | 0 ps | +11.0 ps (func, SS) | release 01 |
| hold, `kdet_top` | 0 ps | +10.3 ps (FF), +35.8 ps (SS) | release 01 |
| clock-pin slew, `kdet_top` | 60 ps at TT | 48.4 ps (the 2 pins over it in kdet_top 14 moved to a nearer leaf) | release 01 |
| port skew, `kdet_top` | 50 ps | 25.8 ps (`clk_core`, SS) | release 01 |
| signal slew, `kdet_top` | 320 ps | passes (electrical group) | release 01 |
| static IR drop, `kdet_top` | 1.75% at the top | VDD 1.60%, VSS 1.56% | release 01 |
| RTL comparison, equivalence, gate-level simulation, `kdet_top` | sign-off's | pass (RTL comparison: 2 of 33,610 compare points on random cycles, not proved) | release 01 |
| power, `kdet_top` | reported | 209.9 mW at TT, the four partitions' 43.2 mW each included | release 01 |
| ECO disturbance | at most 200 cells added or moved, each level | `kdet_part_eco` 12 added, 0 moved; `kdet_top_eco` 0, 0 | release 01 |
| setup and hold, ECO revision | 0 ps | partition +15.6 ps, +16.8 ps; top +11.0 ps, +10.3 ps | release 01 |
| LVS, routing and DRC, `kdet_top` | clean | pass: 0 router markers, 0 DRC violations in the judged rules | release 01 |
| flat timing, all levels | 0 ps | setup +11.0 ps (func, SS), hold +10.3 ps (func, FF), both on the top's own paths; across partition edges hold +26.2 ps (FF) and +57.3 ps (SS); inside a partition +15.4 ps | own 05 |
| clock tree, all levels | measured | passes; `clk_core` skew 167.0 ps, insertion 597.1 to 764.2 ps at SS over 42,703 registers | own 05 |
| SLVT share | at most 25% of cells | 0.81% (partition) and 0.61% (top) of the final netlists | own 05 |
| partition outline | frozen at 100.224 x 233.55 um | held (goal `die_area_um2` passes) | release 01 |
| channel between partitions | at most 12 um | 10.03 um | kdet_top 03 |
| top outline | 1.6:1, long edge north | 461.808 x 288.63 um (1.60:1) | kdet_top 03 |
| scan chains | one clock each, none longer than a partition's | partition 4 x 2,012; top 7 of 1,500 to 1,506 and 292 (`clk_smp`) | kdet_part 09, kdet_top 13 |
| cells | about 118,000 | 75,096 a partition and 42,340 at the top at synthesis (LANES = 1: 57,270 a partition, at half the rate) | release 01; LANES = 1 from its synthesis run |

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
  after the extraction. kdet_top 15's sixth closure, built again by make
  02, passes every check of its release run (release 01: setup +11.0 ps,
  hold +10.3 ps).
- Flat timing over all levels (`scripts/flat_timing.sh`) now joins the two
  sides of each of the 952 nets across a partition's edge into one net
  (`scripts/spef_crossing.py`, tested by `scripts/test_spef_crossing.py` in
  CI); before, only the driver's side counted, and hold out of a partition
  read up to 60 ps too early (own 03). On kdet_top 15 all four own checks
  pass (own 04), and on the released netlists and extraction (own 05).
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
- Release 1.0 (run release 01): `signoff run --release` gives `SIGNOFF
  PASS` on `kdet_part`, `kdet_part_eco`, `kdet_top` and `kdet_top_eco`,
  with the tree at commit 1a1d0b8, on layouts that `make` built from a
  clean clone (run make 02). The own checks on the same netlists and
  extraction pass (own 05). On the tree of commit 91c66de, with bench 02's
  checks, the release runs of `kdet_part`, `kdet_part_eco` and `kdet_top`
  pass again (release 02).
- `make` no longer rewrites a signed-off GDS: a level's final stage merges
  its GDS only when it is missing or older than the final DEF (ORFS's
  `finish` merged it again on every call). The thread counts of the two
  runs that did not use eight are pinned (the top's final stage at 10, the
  partition's ECO at 6).
- The hand-off views of both revisions and both levels (`make handoff`,
  into `build/handoff/`), written in 15 minutes in make 02's clone from its
  four released layouts (given on the command line, so that make took them
  as they stood): the partition's three models and abstract are the same
  files as those the flow wrote for the top, and the ECO partition's the
  same as `make eco-part-views` wrote. The integration notes are in
  `doc/integration.rst`.
- One `make signoff` from a clean checkout, in one piece (run make 03,
  `runs/make-03-clean-signoff.rst`): on a fresh clone of commit 453acd9
  with an empty build folder, on an idle machine, it built the partition
  and its views (85 minutes), signed it off beside the top's build, built
  the top to GDS with the closure ECO (63 minutes), signed it off (60
  minutes) and ran every own check, in 3 hours 39 minutes with exit status
  0: `SIGNOFF PASS kdet_part` (28 checks), `SIGNOFF PASS kdet_top` (30
  checks), four-state, floorplan and constraint checks, scan shift, clock
  tree, flat timing and SLVT share all passing. Both levels' final DEF and
  netlist are the same files as run make 02's, and every recorded figure
  is the same.

Open (`signoff/pending` lists each sign-off miss with its figure):
- `gain_noise`: the SINR of the gain passes leaves out the noise that the
  steps carry over from other users (design review G2).
- A tone popped from the sample FIFO before a sample-domain flush but
  committed after it, for lack of a staging credit, opens a new round that
  the fresh stream joins. The bench does not reach it, because the gain
  passes also run when a partition is idle; with passes only before a
  slot's tone it dropped a group in the `resets` runs. The fix belongs in
  the dispatcher.
- Sign-off's RTL comparison proves the final netlists equal to the RTL but
  for a few compare points, which rest on 20,000 random cycles: 5 of the
  partition's 24,931 (multiplier high bits and Richardson sums), 7 of the
  ECO partition's and 2 of the top's 33,610 (the Gram unit's products).
  Equivalence of each final netlist to its synthesis, the patched RTL's for
  the ECO revision, has no such note.
- Three mutants of sign-off's draw survive: 25 in the partition's draw (the
  Richardson turnaround's bank select) and 94 and 98 in the top's, both in
  control logic (the matched filter's `valid_m` reset value, the
  dispatcher's `smp_tag` load). By the RTL and by simulation none of them
  can change a port with legal inputs (`runs/bench-02-surviving-mutants.rst`),
  so no test catches them. The other three survivors of release 01 are
  caught by checks added to the `corners`, `sparse` and `malformed` runs
  (bench 02).
- `make handoff` has not been run from an empty checkout in one piece. In
  run make 03's clone, after `make signoff`, `make handoff` wrote the base
  revision's views and lost its ECO partition's route to the kernel's
  out-of-memory killer beside the top's sign-off; `make handoff-eco` then
  built the ECO levels and wrote their views (78 minutes). Every view but
  the GDS, which was not compared, is the same file as make 02's, the
  extractions but for their date line.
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
From a clean clone of commit 1a1d0b8, with an empty HOME, beside the ECO
top's release run (eight checks at a time), all eleven steps passed in 20.8
minutes (run CI 17: part function 367 s, top function 862 s, partition flow
846 s, the top's synthesis 174 s). Run CI 16, on commit ccab5bf at the
lowest priority beside the release runs of both tops, had taken 48.4
minutes; run CI 15, on commit b19daff, lost the partition's global
placement to the kernel's out-of-memory killer beside two sign-offs in their
fault checks. On commit 529ea4e, which holds bench 02's checks, a clean
clone with an empty HOME on an otherwise idle machine passed all eleven
steps in 19.2 minutes (run CI 18: part function 354 s, top function
777 s, partition flow 628 s), within the aim of 20 minutes. On commit
0690acf (run make 03's record), beside the ECO partition's route, all
eleven passed in 20.0 minutes (run CI 19: part function 362 s, top
function 822 s, partition flow 887 s). The four-state step parses the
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
each, then the own checks; `make handoff` writes the hand-off views of both
revisions and both levels. Run make 03 ran `make signoff` in one piece
from a clean clone of commit 453acd9 (3 hours 39 minutes on an idle
machine). Each stage has a content stamp, so a stage
runs again when the content of its settings or scripts changes, and only
then.
