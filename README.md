# Kilauea-DET

Kilauea-DET is the uplink massive-MIMO detector of a radio-unit chip: 32
receive antennas, up to 8 users, one quarter of a 100 MHz carrier at 30 kHz.
For each tone it forms the matched filter, refines the estimate with up to
three Richardson steps against the regularised Gram matrix, and outputs
bias-corrected max-log LLRs of 6 bits, one tone every 32 cycles of a 1.0 GHz
core clock. It is built for ASAP7 with OpenROAD-flow-scripts as one top level,
`kdet_top`, and one hardened partition, `kdet_part`, placed four times,
with 24 SRAM macros in all. Two revisions ship, the base and the ECO (a half step
for users whose reciprocal is 4.0 or more). Release 1.1 adds two fixes of the
top (sample flush, configuration hold) as one functional ECO of release 1.0's
routed top, in both revisions.

<img src="runs/kdet_top_route.png" width="420" alt="kdet_top routed, run make 03">

## Targets and results

Slack is sign-off's, on extracted parasitics with 5% OCV, at SS for setup
and FF for hold.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tone interval, sustained workload | at most 32 cycles | 32 (steady mean 32.13) | bench `workload` |
| symbol time, two reloads a partition | 35,714 cycles | 31,904 | bench `workload` |
| coupled users (design review C1) | level 7 decided at K = 2, SINR 4 after one step | both, bit-exact with model | bench `coupled` |
| setup and hold, `kdet_part` | 0 ps | +14.6 ps, +15.4 ps | release 01 |
| setup and hold, `kdet_top` | 0 ps | +11.0 ps, +10.3 ps | release 01 |
| setup and hold, ECO revision | 0 ps | partition +15.6 ps, +16.8 ps, top +11.0 ps, +10.3 ps | release 01 |
| flat timing, all levels | 0 ps | setup +11.0 ps, hold +10.3 ps (across edges +26.2 ps) | own 05 |
| clock-pin slew at TT | 60 ps | partition 22.3 ps, top 48.4 ps | release 01 |
| port skew | 50 ps | partition 18.5 ps, top 25.8 ps | release 01 |
| static IR drop | 0.75% partition, 1.75% top | 0.59%, 1.60% | release 01 |
| coverage, `kdet_part` | 90% lines and branches | 100%, 99.4% | release 01 |
| mutants killed | 85% of all, 70% of control | partition MUT_PART, top MUT_TOP | SO_RUN |
| DRC, LVS, routing, equivalence, gate-level simulation | sign-off's | pass at both levels | release 01 |
| ECO disturbance | at most 200 cells added or moved | partition 12 added, 0 moved; release 1.1 top 28 added, 0 moved | release 01, ECO 04 |
| SLVT share | at most 25% of cells | partition 0.81%, top 0.61% | own 05 |
| partition outline | frozen at 100.224 x 233.55 um | held | release 01 |
| top outline | 1.6:1, long edge north | 461.808 x 288.63 um | kdet_top 03 |
| channel between partitions | at most 12 um | 10.03 um | kdet_top 03 |
| scan chain length | a partition's at most | partition 2,012, top 1,506 at most | kdet_part 09, kdet_top 13 |
| power at TT | reported | partition 43.2 mW, top 209.9 mW with partitions | release 01 |
| cells at synthesis | about 118,000 | 75,096 a partition, 42,340 at the top | release 01 |

Release 01 ran `signoff run --release` with the tree at commit 1a1d0b8 on
the layouts that run make 02 built from a clean clone of commit ccab5bf (top
taken up at 9b6b2a9), and own 05 on the same netlists. Bench 02 ran at
commit 91c66de. Run make 03 (commit 453acd9) gave every figure again. Paths
through the SRAMs are estimates, since their views are typical only. The full
table is in [Release 1.0 and the runs behind it](runs/history.rst).

## Closed and open

Release 1.0 is signed off at both levels in both revisions. Closed:

- RTL freeze at commit 3d03cc0, with the outline of 52% starting
  utilization (later changes in the specification's RTL freeze section).
- `SIGNOFF PASS` for `kdet_part`, `kdet_part_eco`, `kdet_top` and
  `kdet_top_eco` (release 01), and again for the first three with bench
  02's checks (release 02). The ECO top's release stands on commit 1a1d0b8.
- One `make signoff` from a clean checkout in one piece (make 03).
- The hand-off views of both revisions and both levels (`make handoff`).

Open (`signoff/pending` lists each sign-off miss with its figure):

- `gain_noise`: the SINR of the gain passes leaves out the noise that the
  steps carry over from other users (design review G2).
- A tone popped from the sample FIFO before a sample-domain flush but
  committed after it, for lack of a staging credit, opens a new round that
  the fresh stream joins. The bench does not reach it, because the gain
  passes also run when a partition is idle. With passes only before a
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
  out-of-memory killer beside the top's sign-off. `make handoff-eco` then
  built the ECO levels and wrote their views (78 minutes). Every view but
  the GDS, which was not compared, is the same file as make 02's, the
  extractions but for their date line.
- The cell count is 2.8 times the plan (the specification's Size section).
- Release 1.1 (the sample-flush fix of the dispatcher as a functional ECO
  of the routed top, in both revisions) is in progress.

## Tests

The test command is `bash .ci/run`. It runs the model and case
checks, the four-state reset simulation, sign-off's function groups on both
levels, the partition's flow through global placement with its checks and
sign-off's early checks, and ends with `N passed, N failed`. From a clean
clone on an idle machine it takes about 20 minutes (19.2 minutes, run CI
18).

`make signoff` takes 3 hours 39 minutes from a clean checkout on an idle
machine (run make 03). `make handoff` wrote every view of the four built
layouts in 15 minutes (make 02's clone).

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off (a level is signed off only when it prints `SIGNOFF PASS`),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 platform,
Verilator, Icarus Verilog, KLayout and Python 3 with numpy.

## Make targets

| target | does |
| --- | --- |
| `make top` | both levels through placement, with their checks |
| `make ci` | the landing checks (`.ci/run`) |
| `make signoff` | every level to GDS, `signoff run` on each, then the own checks |
| `make eco-part`, `make eco-top` | the ECO revision of each level, on the base layout |
| `make handoff` | the hand-off views of both revisions and both levels |
| `make own-checks` | scan shift, flat timing, clock tree and SLVT share |
| `make images` | the layout pictures in `runs/` |

The build and CI are described in
[Kilauea-DET build and checks](doc/implementation.rst).
