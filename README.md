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
| setup and hold, `kdet_top` | 0 ps | +11.0 ps, +10.3 ps (release 1.1 the same) | release 01, release 03 |
| setup and hold, ECO revision | 0 ps | partition +15.6 ps, +16.8 ps, top +11.0 ps, +10.3 ps | release 01 |
| flat timing, all levels | 0 ps | setup +11.0 ps, hold +10.3 ps (across edges +26.2 ps; ECO revision +25.9 ps) | own 05, own 06 |
| clock-pin slew at TT | 60 ps | partition 22.3 ps, top 48.4 ps | release 01 |
| port skew | 50 ps | partition 18.5 ps, top 25.8 ps | release 01 |
| static IR drop | 0.75% partition, 1.75% top | 0.59%, 1.60% | release 01 |
| coverage, `kdet_part` | 90% lines and branches | 100%, 99.4% | release 01 |
| mutants killed | 85% of all, 70% of control | partition 96.7% and 100%, release 1.1 top 100% and 90%, its ECO revision 100% and 85% | R11 01, release 03 |
| DRC, LVS, routing, equivalence, gate-level simulation | sign-off's | pass at both levels | release 01 |
| ECO disturbance | at most 200 cells added or moved | partition 12 added, 0 moved; release 1.1 top 28 added, 0 moved | release 01, release 03 |
| SLVT share | at most 25% of cells | partition 0.81%, top 0.61% | own 05, own 06 |
| partition outline | frozen at 100.224 x 233.55 um | held | release 01 |
| top outline | 1.6:1, long edge north | 461.808 x 288.63 um | kdet_top 03 |
| channel between partitions | at most 12 um | 10.03 um | kdet_top 03 |
| scan chain length | a partition's at most | partition 2,012, top 1,506 at most | kdet_part 09, kdet_top 13 |
| power at TT | reported | partition 43.2 mW, top 209.9 mW with partitions | release 01 |
| cells at synthesis | about 118,000 | 75,096 a partition, 42,340 at the top (release 1.1 41,996) | release 01, release 03 |

Release 01 ran `signoff run --release` with the tree at commit 1a1d0b8 on
the layouts that run make 02 built from a clean clone of commit ccab5bf (top
taken up at 9b6b2a9), and own 05 on the same netlists. Release 1.1's rows
(ECO 04, R11 01) come from `make` in this repository's build folder at
commit 4002692 (the partitions' runs at 924503a and 46b2048, which differ from it only in `flow/eco/r11_eco.tcl`): release 1.0's partition and top rebuilt from synthesis
with the same figures, the ECO on that top, and `signoff run --record` on
each configuration; release 03 ran `signoff run --release` on those layouts
with the tree at commit f460c1e, and own 06 the own checks on their
netlists. Paths through the SRAMs are estimates, since their views
are typical only. The full table of release 1.0 is in
[Release 1.0 and the runs behind it](runs/history.rst).

## Closed and open

Release 1.0 is signed off at both levels in both revisions (release 01), and
one `make signoff` from a clean checkout reproduced it (make 03). Release 1.1
changes only the top:

- A tone popped before a sample-domain flush and committed after it joins
  the round of its own stream, and the fresh stream starts a new round
  (`eco/kdet_dispatch_flush.patch`). Bench 03's case fails on release 1.0.
- A configuration packet holds its slot from the cycle after the port takes
  it, and the port takes no beat until it is written
  (`eco/kdet_config_hold.patch`). Bench 05's three forms fail on release 1.0.
- Both are one ECO of release 1.0's routed top (`make r11-top`, ECO 04): 28
  cells added, none moved, 83 nets routed again, setup +11.0 ps and hold
  +10.3 ps in the flow.

Closed at release 1.1 (release 03, `signoff run --release`): `SIGNOFF
PASS` for `kdet_part` (29 checks), `kdet_part_eco` (30), `kdet_top` and
`kdet_top_eco` (32 each, planted faults 5 of 5, equivalence with the patched
RTL's synthesis, `[frozen]` against release 1.0's top), every recorded
figure within its tolerance. Scan shift, flat timing, the clock tree and the
SLVT share pass on both revisions' netlists (own 06). `make handoff` wrote
both revisions' views, and the tag `release-1.1` marks the released tree.
CI passes on the make targets of every shipped configuration (CI 21).

Open (`signoff/pending` lists each sign-off miss with its figure):

- `gain_noise`: the SINR of the gain passes leaves out the noise that the
  steps carry over from other users (design review G2).
- `make signoff` and `make handoff` have not run over release 1.1 from a
  clean checkout in one piece (estimated at about 5 h 40 min from the stage
  times of make 03 and R11 01); each of
  their targets ran in the build folder (R11 01, release 03).
- Sign-off's RTL comparison rests on 20,000 random cycles for a few compare
  points (5 of the partition's 24,931, 7 of the ECO partition's, 2 of the
  top's 33,610 at release 1.0).
- Mutants 94 and 98 of the top's draw and 25 of the partition's survive; by
  the RTL and by simulation none can change a port with legal inputs
  (bench 02, bench 03). Survivor 107 of the ECO top's draw (the SINR
  divider's count) changes the quotient only after it has been read, by
  the RTL (R11 01). Mutant 26 of the partition's draw, when drawn, is
  not visible at the ports either (bench 04).
- The `resets` sweep of bench 03 puts the flush in the last cycles of the
  credit wait, not in each of its cycles (over 350), and checks only waits
  for a staging credit.
- The bench's twelve runs take 90 to 140 s under load, over the 40 s aim.
- The cell count is 2.8 times the plan (the specification's Size section).

## Tests

The test command is `bash .ci/run`. It runs the model and case checks, the
four-state reset simulation of both revisions' RTL, sign-off's function
groups on `kdet_part` and `kdet_top` and its bench on the ECO revision, the
partition's flow through global placement with its checks and sign-off's
early checks, and ends with `N passed, N failed`. On a clean clone of commit
f460c1e with an empty HOME, beside two sign-off runs of the tops and the own
checks, 14 steps passed in 65 minutes (CI 21); release 1.0's eleven steps
took 19.2 minutes on an idle machine (CI 18).

`make signoff` took 3 hours 39 minutes for release 1.0's base revision from
a clean checkout on an idle machine (make 03). It now also builds and signs
off the ECO revision and release 1.1's ECO (about 2 more hours by the stage
times of R11 01, not run in one piece).

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off (a level is signed off only when it prints `SIGNOFF PASS`),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 platform,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, GNU patch and rsync,
and ImageMagick's `convert` for `make images`.

## Make targets

| target | does |
| --- | --- |
| `make top` | both levels through placement, with their checks |
| `make ci` | the landing checks (`.ci/run`) |
| `make signoff` | every shipped configuration to GDS, `signoff run` on each, then the own checks of both revisions |
| `make eco-part`, `make eco-part-views` | the ECO partition and its views |
| `make r11-top`, `make r11-eco-top` | release 1.1's top, and that top on the ECO partition's views |
| `make function` | sign-off's function groups of the four shipped configurations |
| `make handoff` | the hand-off views of both revisions and both levels |
| `make own-checks` | scan shift, flat timing, clock tree and SLVT share |
| `make images` | the layout pictures in `runs/` |

The build and CI are described in
[Kilauea-DET build and checks](doc/implementation.rst).
