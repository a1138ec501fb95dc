# Kilauea-DET

Kilauea-DET is the uplink massive-MIMO detector of a radio-unit chip: 32
receive antennas, up to 8 users, one quarter of a 100 MHz carrier at 30 kHz.
For each tone it forms the matched filter, refines the estimate with up to
three Richardson steps against the regularised Gram matrix, and outputs
bias-corrected max-log LLRs of 6 bits, one tone every 32 cycles of a 1.0 GHz
core clock. It is built for ASAP7 with OpenROAD-flow-scripts as one top level,
`kdet_top`, and one hardened partition, `kdet_part`, placed four times, with
24 SRAM macros in all.

<img src="runs/kdet_part_route.png" width="160" alt="kdet_part routed, run kdet_part 09"> <img src="runs/kdet_top_route.png" width="420" alt="kdet_top routed, run kdet_top 14">

**Status: not signed off.** The partition is signed off: run kdet_part 10,
kdet_part 09 built again from an empty build folder, gives `SIGNOFF PASS
kdet_part` with all 28 checks (setup +14.6 ps, hold +15.4 ps, IR drop 0.59%,
clocks, slew, DRC, LVS, RTL comparison, equivalence, bench, coverage,
mutants and gate-level simulation) and the same recorded figures as
kdet_part 09 (`runs/signoff.csv`, configuration of commit 2664d8c; the
rebuild's run at commit 0a69138 left the file unchanged). The top is not.
Run kdet_top 14, built from synthesis on kdet_part 10's views, now ends with
a closure ECO on its routed database (744 hold buffers, two clock leaf
drivers resized, every net routed again, 0 router markers). Its sign-off of
the timing, clocks, electrical and IR groups (`--only`) gives setup +2.7 ps
and hold at SS +31.4 ps, hold at FF -2.3 ps on 1 endpoint, an SRAM address
pin (kdet_top 13: -12.5 ps on 104), port skew, signal slew and IR drop
(VDD 1.47%, VSS 1.55%) passing, and clock slew 95.9 ps on the same 2 pins as before against 60: a
larger leaf driver did not help, so the cause is that leaf's wire. Flat
timing, DRC, LVS, RTL comparison, gate simulation and fault checks have not
been run on kdet_top 14. The ECO revision (a half step for users whose
reciprocal is 4.0 or more) is in the specification, the model, the cases
and the bench, whose sign-off function groups pass at both levels. Its
layout on kdet_part 10 (ECO 02) routed clean with 10 cells added and none
moved; its full sign-off passes 28 groups (equivalence with the patched
RTL, frozen, DRC, LVS, timing, gate simulation, mutants among them) and
fails signal slew on 42 pins (350 ps against 320, the reroute had no slew
repair) and the record, which needs a run with `--record`.
The top's ECO revision was retimed on the ECO partition's views but not
signed off. Every miss stands in `signoff/pending` with its figure.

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
commit ada6a89, sign-off at 0a69138); the top's timing, clocks and slew from
the partial sign-off of run kdet_top 14 (timing, clocks, electrical and IR
only, flow of commit 66d32f4) on kdet_part 10's views, with
LVS and the RTL comparison from run kdet_top 11, and flat timing and the
clock tree over all levels from the own scripts on kdet_top 14 with
kdet_part 10 (sign-off's extraction of both). The SRAM views are typical only, so paths through the SRAMs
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
| setup, `kdet_top` | 0 ps | +2.7 ps (func, SS) | kdet_top 14 |
| hold, `kdet_top` | 0 ps | +31.4 ps at SS; -2.3 ps at FF on 1 endpoint, an SRAM address pin (open) | kdet_top 14 |
| clock-pin slew, `kdet_top` | 60 ps at TT | 95.9 ps on 2 of 10,803 pins (open) | kdet_top 14 |
| port skew, `kdet_top` | 50 ps | passes | kdet_top 14 |
| signal slew, `kdet_top` | 320 ps | passes (electrical group) | kdet_top 14 |
| static IR drop, `kdet_top` | 1.75% at the top | VDD 1.47%, VSS 1.55% (passes) | kdet_top 14 |
| RTL comparison, `kdet_top` | sign-off's | passes | kdet_top 11 |
| LVS and routing, `kdet_top` | clean | LVS clean, no overflow, 0 router markers; DRC not finished | kdet_top 11 |
| flat timing, all levels | 0 ps | setup +2.7 ps; hold at FF -2.3 ps at the top, -7.0 ps across partition edges, +11.4 ps inside (open) | own, kdet_top 14 |
| clock tree, all levels | measured | passes; `clk_core` skew 196.9 ps, insertion 581.4 to 778.2 ps at SS over 42,703 registers | own, kdet_top 14 |
| SLVT share | at most 25% of cells | 0.71% and 0.63% of the final netlists | own 02 |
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
  flow's final stage): hold buffers on the flow's extraction, larger clock
  leaf drivers over a slew ceiling, every net routed again. On kdet_top 14 it
  took hold at FF from -43.5 ps (flow's extraction) to -2.3 ps on one
  endpoint at sign-off, with 0 router markers.
- The top's clock structure (`flow/top/clock_trunk.tcl`,
  `flow/top/clock_balance.tcl`), the reset hold that shift mode times, the
  grid's reach over the strip and the top's scan chains, none longer than a
  partition's.
- The ECO revision's function: the patch (`eco/`), applied by `make eco-rtl`
  to a copy of the frozen RTL, the model option and the case `eco_steps`
  (users at `d` of 0x3FF0, 0x4000 and 0x4010 at every K and step, in every
  partition, failing on the base RTL), and sign-off's lock, design, bench,
  coverage and mutants groups on both ECO configurations, which pass
  (`signoff run --only`, so no sign-off of the ECO).

Open (`signoff/pending` lists each sign-off miss with its figure):
- `kdet_top:slack`, `kdet_top:clocks`: in kdet_top 14, hold at FF -2.3 ps
  on 1 endpoint, `u_merge/sram_address[12]` to a ring SRAM's `addr_in[4]`
  (the closure ECO left it at +10 ps before its reroute, which took 12 ps),
  and clock slew 95.9 ps on the 2 pins of `u_tables/u_gram/column[16][11]`,
  where a BUFx16f for the leaf's BUFx12 did not help: the leaf's wire to
  that register, at the LLR merge's corner where global routing is tight,
  is the cause. The flow's own hold repair after global routing looped on
  that register (over 370 passes, twice, `-max_passes` not bounding it), so
  that repair is now the closure ECO's. Next: a clock buffer beside such a
  sink, and the ECO's hold target raised above the reroute's 12 ps.
- `flat_timing`: on kdet_top 14 with kdet_part 10, setup passes (+2.7 ps)
  and hold at FF misses by 2.3 ps at the top and 7.0 ps across partition
  edges (kdet_top 13: 12.5 and 7.7 ps); hold inside the partitions is
  +11.4 ps. The closure ECO times edge paths by the partition's models.
- `kdet_top:faults`, and the top's DRC, LVS, RTL comparison, gate
  simulation and bench on its final netlist: not run on kdet_top 13 or 14
  (only their timing, clocks, electrical and IR groups were).
- The ECO revision's layout: `make eco-part` ran `flow/eco/part_eco.tcl` on
  kdet_part 10 (ECO 02: ten gates, none moved, 0 router violations, setup
  +15.3 ps and hold +15.5 ps on the flow's extraction), `make eco-part-views`
  wrote its views and `make eco-top` retimed the top on them. Sign-off of
  kdet_part_eco: 28 groups pass (frozen after the fill exception was
  removed, equivalence with the patched RTL); signal slew fails on 42 pins
  (`kdet_part_eco:electrical`), and the run is not yet recorded.
  kdet_top_eco has not been signed off. The hand-off views of the base
  partition were written again (`make handoff-base-part`, identical to the
  flow's views); those of the top and of the ECO have not been, and release
  1.0 has not been made.
- `gain_noise`: the SINR of the gain passes leaves out the noise that the
  steps carry over from other users (design review G2).
- A tone popped from the sample FIFO before a sample-domain flush but
  committed after it, for lack of a staging credit, opens a new round that
  the fresh stream joins. The bench does not reach it, because the gain
  passes also run when a partition is idle; with passes only before a
  slot's tone it dropped a group in the `resets` runs. The fix belongs in
  the dispatcher.
- One `make signoff` from a clean checkout has not been run in one piece:
  this pass built the partition from an empty build folder with `make
  part-final` and `make part-views`, and the top stage by stage.
- The cell count is 2.8 times the plan (the specification's Size section).

## Tests

The test command is `bash .ci/run`. It runs the model's own checks, compares
the committed cases with the model, runs the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition's flow through global placement with its checks (scan chains
included), and `signoff run --early` on the partition's placed database and
on the top's synthesized netlist, whose partition views come from that
placed database (`VIEWS_FROM=gp`). It ends with a line `N passed, N failed`.
From a clean clone of commit 50c6aa4, with an empty HOME and at the
lowest priority beside the partition's routing, all ten steps passed in
49.0 minutes (run CI 13: part function 513 s, top function 981 s,
partition flow 1,071 s); from commit 3fcf3d0 on an idle machine it took
27.0 minutes (run CI 09). The four-state step parses the RTL on one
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
