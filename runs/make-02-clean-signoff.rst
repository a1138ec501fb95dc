=================================================
Run make 02: ``make signoff`` from a clean clone
=================================================

``make signoff`` was started at 08:27 on a clean clone of commit ccab5bf
with an empty build folder, on an otherwise idle machine. It found two
faults of the Makefile at the top, each fixed and the run taken up again in
the same clone (so it is not one run in one piece), and it repeated the
signed-off partition figure for figure.

The partition
=============

From synthesis to GDS in 113 minutes at eight threads (ORFS's stage table;
the views one corner a session took 3 minutes more)::

    1_2_yosys          205 s
    3_3_place_gp       348 s
    4_1_cts            424 s
    5_1_grt            865 s
    5_2_route         4163 s   26.4 GB
    6_report           308 s
    Total             6770 s

``signoff run signoff/kdet_part.toml``, beside the top's synthesis::

    SIGNOFF PASS kdet_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(``lock`` has nothing to compare in a clone outside the project's own
folder.) Its record check passed, and every figure recorded for kdet_part in
``runs/signoff.csv`` came out the same: setup +14.557 ps, hold +15.447 ps,
power 43.199 mW, 75,096 synthesized cells, 33,448 timed endpoints,
330,508 um of wire, a cell area of 11,309.9 um2, and the bench's 32 cycles a
tone and 31,904 a symbol. The clean build repeats kdet_part 10.

First fault: the top's final stage under ``-j2``
================================================

``make signoff`` runs ``make -j2 -k signoff-part signoff-top``, and the
top's final stage asked ORFS for ``6_final.v`` and ``6_final.sdc`` under
that job server. ORFS writes each stage's ``.sdc`` beside its ``.odb`` with
no rule of its own, so the parallel make looked for ``2_1_floorplan.sdc``
and ``5_1_grt.sdc`` before they existed::

    make[2]: *** No rule to make target '.../kdet_top/base/2_1_floorplan.sdc', needed by '.../kdet_top/base/2_floorplan.sdc'.
    make[2]: *** No rule to make target '.../kdet_top/base/5_1_grt.sdc', needed by '.../kdet_top/base/5_route.sdc'.

The partition had not met it, since ``part-views`` runs alone. The top's
sign-off was not started; the own checks found no top netlist and failed,
and ``make signoff`` ended with an error at 11:04, after ``check-top`` had
built the top through placement. Fix (commit ed38f6e): make calls ORFS with
``-j1``; the tools' threads are set by ``NUM_CORES``, not by make's jobs.

Second fault: the top's thread count
====================================

``top-final`` passed ``NUM_CORES=10`` to the whole ORFS call, so from an
empty folder the tree, global route and detailed route would have run at ten
threads, where kdet_top 14, whose route kdet_top 15's closure starts from,
ran at eight. Fix (commit 9b6b2a9): ``top-final`` builds the route at
``NUM_CORES`` and only then the final stage at ``TOP_FINAL_CORES``. The
taken-up run was stopped after a minute for this and started again.

The top, taken up at 11:21
==========================

``make signoff`` again in the same clone at commit 9b6b2a9. The partition
and its views were found current; the partition's sign-off ran again and
passed as before. The top went on from placement::

    4_1_cts            785 s
    5_1_grt            856 s
    5_2_route         1680 s    8.9 GB, 18,870 markers after the first pass, as kdet_top 14

The closure in the final stage added the same 1,350 hold buffers in six
rounds (783, 289, 161, 66, 47, 4) and swapped the same six cells to SLVT as
kdet_top 15's sixth closure.

On the flow's extraction after the closure: setup +11.0 ps (SS), hold
+35.0 ps (SS) and +10.3 ps (FF), 0 router markers, as kdet_top 15's sixth
closure. The final stage took about 42 minutes at ten threads, beside the
ECO partition's route.

``signoff run signoff/kdet_top.toml`` started at 13:00. When this record
was committed, 65 minutes in, every check that had ended had passed, and
the planted faults and the record were still running; the own checks
follow it::

    PASS  slack        36 of 36 items passed, 454 s
    PASS  clocks       16 of 16 items passed, 960 s
    PASS  rtl          7 of 7 items passed, 1266 s
    PASS  routing      6 of 6 items passed, 1412 s
    PASS  gatesim      24 of 24 items passed, 1449 s
    PASS  lvs          7 of 7 items passed, 1512 s
    PASS  power        4 of 4 items passed, 1958 s
    PASS  ir           2 of 2 items passed, 2298 s
    PASS  mutants      2 of 2 items passed, 2946 s
    PASS  drc          3 of 3 items passed, 3395 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s

(with placement, size, structure, grid, design, equiv, coverage, bench,
crossings, electrical, parasitics, corners, exceptions, constrained, sdc
and macros passed too; lock, rebuilt, frozen and antenna not applicable).
No verdict had been given. The run was then stopped in the planted faults,
with make 02's own checks after it, and never gave a verdict: the release
runs of all four configurations on these layouts (run release 01,
``runs/release-01-release-1.0.rst``) and the own checks on them (own 05)
took its place.

The ECO partition beside it
===========================

``make eco-part eco-part-views`` with ``ECO_BASE_PART`` set to the clone's
partition (so that it does not call ORFS in the partition's folder beside
the top's build), at six threads and at a higher out-of-memory score than
make 02: the first attempt, beside the partition's sign-off and the top's
global route, was killed by the kernel at 25.6 GB in its route; the second
started at 11:51 and routed clean in about 1 hour 50 minutes beside the
top's final stage and sign-off, with ECO 03's figures: 12 cells added, 0
moved, resized or removed, 26 nets with other pins, 0 router markers,
setup +14.6 to +15.6 ps and hold +15.4 to +16.8 ps on the flow's
extraction. Its views followed, one corner a session, and then ``make
eco-top`` (both bases given on the command line) timed the top on them:
the abstract the same file as the base's, setup +11.0 ps (SS), hold +10.3
ps (FF) on the flow's extraction, GDS merged with the ECO partition. No
sign-off of the ECO levels was run in make 02.

Time of a whole run
===================

By these stage times, on this machine with nothing else running: the
partition and its views 1 hour 56 minutes, the top from synthesis to GDS
about 2 hours 25 minutes (synthesis to placement 50 minutes, the tree 13,
global route 14, detailed route 28, the final stage with the closure 42),
the top's sign-off about 1 hour 40 minutes (the partition's, 26 minutes,
runs beside the top's build), then the own checks: about 6 hours 20 minutes
in all.
