====
Runs
====

Runs kdet_part 00 to 03 and kdet_top 01 to 03 stopped after detailed
placement, so no clock tree was built (hold is before its repair) and nothing
was routed. Later runs name their stage and the source of each figure: the
flow's own estimate, or sign-off with extracted parasitics. Slack is
at the slow corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty, from ``flow/common/timing_report.tcl``. The SRAM
views are typical only. The early top runs timed each partition by the views
of its placed database, kdet_top 06 to 08 by those of the routed kdet_part
05, kdet_top 09 and 10 by those of kdet_part 06 and kdet_top 11 by those of
kdet_part 07, so the top's figures
leave out the paths inside the partitions. Overflow is that of global placement (target
0.10), with the placer's weighted congestion, unless the column names global
routing. A hold figure names the worst corner and mode where it differs.
Cell area counts standard cells, taps and buffers, utilization adds the
macros, both over the core.

The release status, the full table of targets and results, and the times of
the landing checks are kept in Release 1.0 and the runs behind it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - record
   * - kdet_part 00
     - placed, stand-in netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - part-00-stand-in
   * - kdet_part 01
     - detailed placement
     - -87.7
     - -7,139
     - -14.4
     - not kept
     - not routed
     - 9,212
     - 48.3%
     - part-01-first-placement
   * - kdet_part 02
     - detailed placement
     - -5.4
     - -19.8
     - -12.4
     - 0.0997 (1.04)
     - not routed
     - 9,218
     - 54.2%
     - part-02-outline-and-threshold
   * - kdet_part 03
     - detailed placement
     - -22.1
     - -217.9
     - -12.5
     - 0.0989 (1.03)
     - not routed
     - 9,224
     - 54.3%
     - this table
   * - CI 01
     - global placement, checks failed
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - ci-01-global-placement-checks
   * - CI 02
     - global placement, checks passed
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - ci-01-global-placement-checks
   * - kdet_top 01
     - stopped in global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - top-01-first-floorplan
   * - kdet_top 02
     - detailed placement
     - +49.9
     - 0
     - -9,273
     - 0.0997 (1.12)
     - not routed
     - 7,110
     - 79.4%
     - top-01-first-floorplan
   * - kdet_top 03
     - detailed placement
     - +33.9
     - 0
     - -10.6
     - 0.0993 (1.13)
     - not routed
     - 7,109
     - 79.3%
     - this table
   * - kdet_part 04
     - detailed route, unstitched scan
     - +0.6 (global route)
     - 0
     - 0 after repair
     - 0 (global route)
     - 0 router markers
     - 9,533
     - 56%
     - part-04-clock-tree
   * - kdet_part 05
     - GDS and full sign-off, stitched scan
     - +7.7 (sign-off, SS)
     - 0
     - +4.7 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, 0 DRC
     - 9,912
     - 57.7%
     - part-05-first-full-pass
   * - kdet_top 04
     - clock tree on placed views, stopped
     - -7,700 (flow)
     - -3,583,013
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - top-04-trial-clock-tree
   * - kdet_top 05
     - global route, 2,398 tracks over, stopped
     - +7.1 (after tree, flow)
     - 0
     - -72.5 (after tree, flow)
     - 2,398 (global route)
     - not routed
     - n/a
     - n/a
     - top-05-congested-route
   * - kdet_top 06
     - global route, hold repair stopped
     - +0.4 (global route, flow)
     - 0
     - -66.8 (global route, flow)
     - 0 (global route)
     - not routed
     - n/a
     - n/a
     - top-06-columns
   * - kdet_top 07
     - clock tree, RSZ-0060
     - +11.4 (after tree, flow)
     - 0
     - -77.2 (after tree, flow)
     - n/a
     - not routed
     - n/a
     - n/a
     - top-06-columns
   * - kdet_top 08
     - global route, then detailed route (not ended)
     - +0.7 (global route, flow)
     - 0
     - -10.5 (global route, flow)
     - 0 (global route)
     - not ended
     - n/a
     - n/a
     - top-08-global-route
   * - kdet_part 06
     - GDS and full sign-off, macro clock buffers
     - +6.6 (sign-off, SS)
     - 0
     - +4.3 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, 0 DRC
     - 9,905
     - 57.6%
     - part-06-macro-clock-buffers
   * - own 01
     - scan shift and SLVT share
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - own-01-scan-and-threshold
   * - CI 03
     - landing checks from a clean clone, 31.5 min
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 04
     - landing checks from a clean clone, 30.2 min
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - kdet_top 09
     - scan chains in tree order; stopped in the repair after global routing
     - +0.02 (global route, flow)
     - 0
     - -20.0 (global route, flow, repair not ended)
     - 0 (global route)
     - not routed
     - n/a
     - n/a
     - top-09-tree-order
   * - kdet_part 07
     - registers kept as the RTL names them (trial)
     - +11.1 (final, flow)
     - 0
     - +6.2 (final, flow)
     - 0 (global route)
     - 0 router markers
     - n/a
     - n/a
     - part-07-register-names
   * - kdet_top 10
     - GDS and full sign-off, 5 ps hold margin
     - -49.5 (sign-off, SS)
     - -531
     - -79.8 (sign-off, shift, SS)
     - 0 (global route)
     - 0 router markers, DRC passed
     - 7,605
     - 79.9%
     - top-10-full-pass
   * - own 02
     - own checks on both final layouts
     - -49.5 (flat, func SS)
     - n/a
     - -80.3 (flat, shift SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - own-02-final-netlists
   * - CI 05
     - landing checks from a clean clone, 23.9 min
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 06
     - landing checks from a clean clone, 27.1 min
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 07
     - landing checks from a clean clone, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 08
     - landing checks from a clean clone, 27.9 min
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 09
     - landing checks from a clean clone, 27.0 min
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - kdet_top 11
     - GDS on kdet_part 07's views, clock trunk; sign-off without DRC
     - -16.5 (sign-off, SS)
     - -31.7 (flow)
     - -22.4 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, DRC not finished
     - not taken
     - 80% with the partitions (flow)
     - top-11-clock-trunk
   * - kdet_part 08
     - GDS with the gain passes, sign-off
     - +16.0 (sign-off, SS)
     - 0
     - +2.5 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, DRC passed
     - not taken
     - 58% (flow)
     - part-08-gain-passes
   * - kdet_part 09
     - GDS from synthesis with the tie fold and a hold margin of 22 ps,
       sign-off
     - +14.6 (sign-off, SS)
     - 0
     - +15.4 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, DRC passed
     - 11,310 (sign-off)
     - 64% (flow)
     - part-09-sign-off
   * - kdet_part 10
     - kdet_part 09 rebuilt from an empty build folder, sign-off
     - +14.6 (sign-off, SS)
     - 0
     - +15.4 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, DRC passed
     - 11,310 (sign-off)
     - 64% (flow)
     - part-10-rebuild
   * - kdet_top 12
     - GDS on kdet_part 08's views, sign-off of timing, clocks, electrical
       and IR only
     - -18.4 (sign-off, SS)
     - not taken
     - -12.6 (sign-off, shift SS)
     - 0 (global route)
     - not run
     - not taken
     - not taken
     - top-12-sign-off
   * - kdet_top 13
     - GDS on kdet_part 09's views, sign-off of timing, clocks, electrical
       and IR only
     - +6.8 (sign-off, SS)
     - 0
     - -12.5 (sign-off, FF)
     - 0 (global route, M6 at 16%)
     - 0 router markers, DRC not run
     - not taken
     - not taken
     - top-13-closure
   * - kdet_top 14
     - GDS on kdet_part 10's views with the closure ECO, sign-off of
       timing, clocks, electrical
       and IR only
     - +2.7 (sign-off, SS)
     - 0
     - -2.3 (sign-off, FF)
     - 0 (global route, M6 at 16%)
     - 0 router markers (closure ECO route), DRC not run
     - not taken
     - not taken
     - top-14-closure-eco
   * - ECO 01
     - the half step on kdet_part 09's routed database
     - not taken
     - not taken
     - +26.9 at the new D pins (estimate)
     - n/a
     - 0 router violations (lost run), rerun at this commit
     - not taken
     - not taken
     - eco-01-partition
   * - ECO 02
     - the half step on kdet_part 10's routed database: 10 cells added,
       0 moved, all signal nets routed again
     - +15.3 (flow's extraction, SS)
     - 0
     - +15.5 (flow's extraction, FF)
     - n/a
     - 0 router violations
     - not taken
     - not taken
     - eco-01-partition
   * - own 03
     - flat timing on kdet_top 14 with kdet_part 10, the crossing nets'
       two sides joined
     - +2.7 (flat, func SS)
     - n/a
     - -2.3 (flat, FF, at the top; +26.1 across edges)
     - n/a
     - n/a
     - n/a
     - n/a
     - own-03-joined-parasitics
   * - ECO 03
     - the half step on kdet_part 10's routed database with two slew
       buffers: 12 cells added, 0 moved; SIGNOFF PASS (29 checks,
       recorded)
     - +15.6 (sign-off, SS)
     - 0
     - +16.8 (sign-off, FF)
     - n/a
     - 0 router violations, DRC and LVS pass
     - not taken
     - not taken
     - eco-01-partition
   * - kdet_top 15
     - kdet_top 14's route with the closure ECO's second version (six
       closures); whole sign-off and release runs of the sixth (the
       first release run failed only the power record; the second was cut
       off by a machine shutdown)
     - +11.0 (sign-off, SS, sixth closure)
     - 0
     - +10.3 (sign-off, FF, sixth closure)
     - 0 (global route, M6 at 16%)
     - 0 router markers, sign-off's routing, LVS and DRC pass (third
       closure: 34,103 markers, 11 shapes missing)
     - 7,651 (sign-off)
     - not taken
     - top-15-closure
   * - ECO top
     - kdet_top 15's sixth closure on ECO 03's views and GDS: 0 cells
       added or moved; SIGNOFF PASS (31 checks, recorded)
     - +11.0 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - n/a
     - DRC, LVS and routing pass
     - 7,651 (sign-off)
     - not taken
     - eco-01-partition
   * - own 04
     - own checks on kdet_top 15's sixth closure with kdet_part 10
       (sign-off's netlists and parasitics): flat timing, clock tree, scan
       shift and SLVT share pass
     - +11.0 (flat, func SS)
     - n/a
     - +10.3 (flat, FF, at the top; +26.2 across edges)
     - n/a
     - n/a
     - n/a
     - n/a
     - own-04-top-15
   * - make 01
     - ``make signoff`` from a clean clone of a88b208 beside two sign-off
       runs: the partition repeated kdet_part 10 through global route; its
       detailed route was killed for memory, and the run stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - make-01-clean-signoff
   * - make 02
     - ``make signoff`` from a clean clone of ccab5bf, idle machine: the
       partition to GDS (113 min) and SIGNOFF PASS with kdet_part 10's
       figures; the top stopped on ORFS under make's -j2, fixed, taken up
       at 9b6b2a9 in the same clone: the top to GDS with kdet_top 15's
       figures; the ECO levels by make eco-part, eco-part-views and
       eco-top; the top's own sign-off passed every check that ended and was
       stopped in its planted faults, with no verdict
     - +11.0 (flow, SS)
     - 0
     - +10.3 (flow, FF)
     - 0 (global route)
     - 0 router markers
     - n/a
     - n/a
     - make-02-clean-signoff
   * - release 01
     - ``signoff run --release`` of all four configurations, tree of
       1a1d0b8, on make 02's layouts: SIGNOFF PASS kdet_part (29 checks),
       kdet_part_eco (30), kdet_top (31), kdet_top_eco (32); every
       record item within tolerance
     - +11.0 (sign-off, SS, top); +14.6 (partition)
     - 0
     - +10.3 (sign-off, FF, top); +15.4 (partition)
     - n/a
     - 0 router markers, DRC and LVS pass at both levels
     - 7,651 (top), 11,310 (partition), sign-off
     - 80.0% (top), 63.8% (partition), sign-off
     - release-01-release-1.0
   * - bench 02
     - checks for surviving mutants 8, 15 and 19 in the corners, sparse and
       malformed runs; function groups and gate-level simulation on all
       four configurations, tree of 91c66de: pass, survivors 25, 94 and 98
       left, none visible at the ports
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - bench-02-surviving-mutants
   * - release 02
     - ``signoff run --release`` on the tree of 91c66de (bench 02), same
       layouts: SIGNOFF PASS kdet_part (29), kdet_part_eco (30), kdet_top
       (31); the ECO top's run stopped before its verdict; first starts of
       both ECO runs killed for memory beside the other two
     - +11.0 (sign-off, SS, top); +14.6 (partition)
     - 0
     - +10.3 (sign-off, FF, top); +15.4 (partition)
     - n/a
     - 0 router markers, DRC and LVS pass
     - 7,651 (top), 11,310 (partition), sign-off
     - 80.0% (top), 63.8% (partition), sign-off
     - release-02-bench-02
   * - make 03
     - ``make signoff`` in one piece from a clean clone of 453acd9, idle
       machine, exit status 0 in 3 h 39 min: both levels from synthesis to
       GDS, SIGNOFF PASS kdet_part (28 checks) and kdet_top (30), every own
       check passing; final DEF and netlists the same files as make 02's,
       every recorded figure the same
     - +11.0 (sign-off, SS, top); +14.6 (partition)
     - 0
     - +10.3 (sign-off, FF, top); +15.4 (partition)
     - n/a
     - 0 router markers, DRC and LVS pass at both levels
     - 7,651 (top), 11,310 (partition), sign-off
     - 80.0% (top), 63.8% (partition), sign-off
     - make-03-clean-signoff
   * - own 05
     - own checks on release 01's netlists and extraction (kdet_top and
       kdet_part): flat timing, clock tree, scan shift and SLVT share pass,
       the same figures as own 04
     - +11.0 (flat, func SS)
     - n/a
     - +10.3 (flat, FF, at the top; +26.2 across edges)
     - n/a
     - n/a
     - n/a
     - n/a
     - release-01-release-1.0
   * - CI 14
     - ``.ci/run`` from a clean clone of 622f4c4, empty HOME, lowest
       priority beside the top's closure and two sign-offs: 11 passed
       (61.6 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 15
     - ``.ci/run`` with the flow's strand beside the function runs, from a
       clean clone of b19daff beside two sign-offs in their fault checks:
       9 passed, 2 failed (the partition's global placement killed for
       memory, so its early check had no database; 45.5 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 16
     - ``.ci/run`` with the flow's strand beside the function runs, from a
       clean clone of ccab5bf, empty HOME, lowest priority beside two
       release runs: 11 passed (48.4 min; the steps' own times add up to
       93.6 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 18
     - ``.ci/run`` from a clean clone of 529ea4e (bench 02), empty HOME,
       idle machine: 11 passed (19.2 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 19
     - ``.ci/run`` from a clean clone of 0690acf (make 03's record), empty
       HOME, beside the ECO partition's route of make 03's clone: 11 passed
       (20.0 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 17
     - ``.ci/run`` from a clean clone of 1a1d0b8, empty HOME, beside the
       ECO top's release run: 11 passed (20.8 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 10
     - landing checks from a clean clone of 4e547b4, stopped after the
       function steps (11 and 23 min on a loaded machine)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 11
     - the flow steps from a clone of 12f9975
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 12
     - ``.ci/run`` from a clean clone of 2c4b9c6, empty HOME, lowest
       priority beside two routing runs: 10 passed (47.1 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 13
     - ``.ci/run`` from a clean clone of 50c6aa4, empty HOME, lowest
       priority beside the partition's routing: 10 passed (49.0 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - bench 03
     - sample reset swept around the commit of a tone held for a staging
       credit (``resets``): release 1.0 puts the fresh stream's first tone
       out with the order flag, release 1.1 passes
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - bench-03-sample-flush
   * - bench 04
     - unused LLR bits on every beat and every used position nonzero in the
       partition bench; both seeds pass, mutant 26 not visible at the ports
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - bench-04-unused-llr-bits
   * - bench 05
     - three forms of a configuration packet taken while an earlier one
       waits (``rewrite``): 7 errors on release 1.0, release 1.1 passes;
       gain-pass window 552 to 580 and a pass-edge check that catches
       mutant 8 again
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - bench-05-config-hold
   * - ECO 04
     - release 1.1's two top fixes as a functional ECO of release 1.0's
       routed top (rebuilt by ``make top-final`` with release 1.0's
       figures), fourth run: 28 cells added, 0 moved, 83 nets rerouted
       alone, 0 router violations
     - +11.0 (flow, SS)
     - 0
     - +10.3 (flow, FF)
     - n/a
     - 0 router violations
     - n/a
     - n/a
     - eco-04-release-1.1-top
   * - R11 01
     - ``signoff run --record`` on release 1.1: SIGNOFF PASS kdet_part
       (28), kdet_part_eco (29), kdet_top (31, faults 5 of 5, 28 cells
       added and 0 moved), kdet_top_eco (31, faults 5 of 5)
     - +11.0 (sign-off, SS, top); +14.6 (partition)
     - 0
     - +10.3 (sign-off, FF, top); +15.4 (partition)
     - n/a
     - 0 router markers, DRC and LVS pass (all four)
     - 7,654 (top), 11,310 (partition), sign-off
     - n/a
     - r11-01-sign-off
   * - release 03
     - ``signoff run --release`` on release 1.1 (R11 01's layouts), tree
       at f460c1e: SIGNOFF PASS kdet_part (29), kdet_part_eco (30),
       kdet_top (32, faults 5 of 5), kdet_top_eco (32, faults 5 of 5);
       every record item passed; ``make handoff`` of both revisions
     - +11.0 (sign-off, SS, top); +14.6 (partition)
     - 0
     - +10.3 (sign-off, FF, top); +15.4 (partition)
     - n/a
     - 0 router markers, DRC and LVS pass (all four)
     - 7,654 (top), 11,310 (partition), sign-off
     - n/a
     - release-03-release-1.1
   * - own 06
     - ``make own-checks`` on release 1.1's signed-off netlists and
       extraction, both revisions: scan shift, flat timing (across edges
       +26.2 base, +25.9 ECO), clock tree and SLVT share pass
     - +11.0 (flat, SS)
     - n/a
     - +10.3 (flat, FF)
     - n/a
     - n/a
     - n/a
     - n/a
     - release-03-release-1.1
   * - CI 21
     - ``.ci/run`` from a clean clone of f460c1e, empty HOME, beside the
       release runs of both tops and the own checks: 14 passed, 0 failed
       (65 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table
   * - CI 20
     - ``.ci/run`` from a clean clone of b504d1e, empty HOME, beside the
       layout builds and three sign-offs: 14 passed (about 1 h 50 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - this table

Run CI 10 ran ``.ci/run`` from a clean clone of commit 4e547b4 while a
partition's routing and a sign-off run shared the machine: model, cases,
lock, four-state, and both levels' bench, coverage and mutants passed (686
and 1,355 s); it was stopped in the partition's flow step to give the router
the cores. Run CI 11 ran the remaining steps from a clone of commit 12f9975:
the partition's flow through global placement with its checks (the
floorplan check of 52 +- 1% starting utilization had failed on the first
clone, at 55.2%, and was changed), both early sign-off runs and the top's
synthesis passed. No run of all ten steps in one piece was made in this
pass.

Run CI 07, from a clean clone of commit d510efd, failed its four-state step:
Yosys crashed with a segmentation fault while parsing the RTL, as it had in
sign-off's clean copy for the planted faults. Run alone, the script crashed
once in six runs; with ``read_slang --threads 1`` it passed fifteen runs in a
row, and CI 07 was stopped. Run CI 08, from commit ad240ca with that change,
passed all ten steps. Run CI 09, from commit 3fcf3d0, whose scan stitching
shares its procedures with the reordering, passed all ten steps as well, the
partition's flow through global placement with the chain trace among them
(561 s).

Runs CI 05 and CI 06 ran ``.ci/run`` in fresh clones of commits 8e670c6 and
6e053f3, with an empty HOME and only PATH set, while the top was being routed
and signed off on the same machine: all ten steps passed both times.

Run CI 04 ran ``.ci/run`` in a fresh clone of commit d38ae94 with an empty
HOME and only PATH set, while both levels were being routed on the same
machine: all ten steps passed (bench, coverage and mutants 312 s for the
partition and 521 s for the top, the partition's flow through global
placement with the chain trace 693 s, the top's synthesis on views of that
database 190 s).

Run CI 03 ran ``.ci/run`` in a fresh clone of commit 407fb07 with an empty
build folder and an empty HOME: all ten steps passed (bench and mutants 384 s
for the partition and 483 s for the top, the partition's flow through global
placement 577 s, the top's synthesis 350 s).

Runs kdet_part 03 and kdet_top 03 were repeated from synthesis with the
final scripts (a driving cell on the partition's clock pin outside the timing
views, check_placement in the checks, a typical timing view of the
partition), and gave the same figures to the last digit.

Run kdet_part 03 differs from 02 only in the flow: every stage now reads the
project's SDC, and supplies are connected after placement. Its 20 failing
endpoints all sit in ``u_richardson/u_turnaround``, at the multipliers
``u_mul_dr_re`` and ``u_mul_dr_im``, 50 to 56 pins from
``valid_lane[0]``. It holds 72,991 cells, 0.0% of them SLVT, and passes the
constraint checks in func, shift and flow and all 38 floorplan checks. Run
kdet_top 03 holds 50,602 cells of its own, 0.0% SLVT, with the four
partitions at 79.3% of the core, and passes all its checks (43 floorplan
items).

The placed pictures below are those of run make 03 (``make images``), the
placed partition and top whose routed forms were signed off.

.. image:: kdet_part_place.png
   :width: 30%

.. image:: kdet_top_place.png
   :width: 65%
