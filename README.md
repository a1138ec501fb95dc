# Kilauea-DET

Kilauea-DET is the uplink massive-MIMO detector of a radio-unit chip: 32
receive antennas, up to 8 users, one quarter of a 100 MHz carrier at 30 kHz.
For each tone it forms the matched filter, refines the estimate with up to
three Richardson steps against the regularised Gram matrix, and outputs
bias-corrected max-log LLRs of 6 bits, one tone every 32 cycles of a 1.0 GHz
core clock. It is built for ASAP7 with OpenROAD-flow-scripts as one top level,
`kdet_top`, and one hardened partition, `kdet_part`, placed four times, with
24 SRAM macros in all.

<img src="runs/kdet_top_place.png" width="480" alt="kdet_top placed">

**Status: not signed off.** Both levels are at full size in RTL, pass their
testbench and are placed on their floorplans. The partition has been through
one trial clock tree and route, with unstitched chains, which routed with no
overflow and no router markers (run kdet_part 04). Scan stitching, routing, GDS and the
full sign-off run have not been done yet.

## Targets and results

Figures are from commit ef16fcf (RTL of commit 2def342), at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, clocks
ideal and no extracted parasitics, so they are placement estimates. The SRAM
views are typical only, and the top times each partition by the views of its
placed database, so the top's figures are estimates too. The run records are
in `runs/`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tone interval, sustained workload | at most 32 cycles | 32 (steady-state mean 32.03) | bench `test=workload` |
| symbol time, quarter carrier | 35,714 cycles | 30,680 | bench `test=workload` |
| setup, `kdet_part` placed | no worse than -50 ps at placement | -22.1 ps (TNS -218 ps) | kdet_part 03 |
| setup, `kdet_top` placed | no worse than -50 ps at placement | +33.9 ps | kdet_top 03 |
| hold, both levels | 0 ps at SS and FF | -12.5 and -10.6 ps before hold repair | kdet_part 03, kdet_top 03 |
| SLVT share | at most 25% of cells | 0.0% at both levels | kdet_part 03, kdet_top 03 |
| partition starting utilization | 52% | 52.4% (98.064 x 231.39 um core) | kdet_part 03 |
| channel between partitions | at most 12 um | 10.03 um | kdet_top 03 |
| top outline | 1.6:1, long edge north | 461.808 x 288.63 um (1.60:1) | kdet_top 03 |
| routing layers | partition M1 to M6, top M1 to M7 | set in the flow; not routed yet | |
| cells | about 118,000 | 327,972 at synthesis (4 x 71,445 + 42,192) | synthesis |
| mutants, `kdet_top` | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off `mutants` |
| mutants, `kdet_part` | 26 of 30, 14 of 20 control | 25 of 30, 19 of 20 (pending) | sign-off `mutants` |
| coverage, `kdet_top` | 90% lines and branches | 99.9% lines, 99.4% branches | sign-off `coverage` |
| static IR drop | 2.5% per rail | not measured | |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  design review table (`doc/design_review.rst`).
- Bit-exact reference model and its generated cases (`model/`,
  `tests/cases/`), RTL of both levels, and the self-checking testbench of ten
  runs, all passing on the RTL.
- Constraints by mode, and the flow of both levels through detailed placement
  with the floorplan, pin, macro, grid and constraint checks passing.
- Four-state reset simulation (`scripts/fourstate.sh`).

Open (`signoff/pending` lists each with its figure):
- The partition's mutant score: 25 of 30 over all modules. The five
  survivors move a tone by one cycle or change nothing at the ports.
- The LLR gain ignores coupling between users, so LLRs of strongly coupled
  users are biased even without noise (design review C1).
- The cell count is 2.8 times the plan (see the Size section of the
  specification).
- Scan stitching, clock trees, routing, GDS, hand-off views and the full
  sign-off run of both levels; the scan shift simulation, flat timing and
  clock-tree scripts wait for them. `make signoff` is written but has not
  been run through.
- RTL freeze has not been declared.

## Tests

The test command is `bash .ci/run`. It runs the model's own checks, compares
the committed cases with the model, runs the four-state reset simulation,
`signoff run --only lock,design,bench,mutants` on both levels, the
partition's flow through global placement with its checks, and
`signoff run --early` on the partition's placed database and on the top's
synthesized netlist. It ends with a line `N passed, N failed`. From a clean
clone it took 31.5 minutes (run CI 03), over the 20 minutes aimed at, mostly
in mutants and the partition's placement.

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
checks, and `make signoff` is meant to take every level to GDS and sign-off.
