=================================================================
Run make 03: ``make signoff`` from a clean clone, in one piece
=================================================================

``make signoff`` was started at 20:31 on a fresh clone of commit 453acd9
with an empty build folder, on an otherwise idle machine, and ran to its end
in one piece with exit status 0 at 00:10, after 3 hours 39 minutes. Nothing
was fixed or taken up in between. It built both levels from synthesis to
GDS, signed each off, and ran every own check:

::

    SIGNOFF PASS kdet_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kdet_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    FOURSTATE PASS
    check_floorplan: 40 passed, 0 failed        (kdet_part, with the constraint checks of func, shift and flow)
    check_floorplan: 45 passed, 0 failed        (kdet_top, the same)
    SCAN_SHIFT PASS: kdet_part: 4 chains of 2012 to 2012 flops shift; kdet_top: 24 chains of 292 to 2012 flops shift
    CLOCK_TREE PASS: clk_core skew 167.0 ps, insertion 597.1 to 764.2 ps over 42703 registers (func_SS); clk_smp skew 11.6 ps, insertion 180.8 to 192.4 ps over 292 registers (func_SS)
    FLAT_TIMING PASS: worst setup 11.0 ps (func SS), worst hold 10.3 ps (func FF)
    VT_SHARE PASS: kdet_part 0.81% (736 of 90754 cells), kdet_top 0.61% (295 of 48380 cells), limit 25.0%

(``lock`` has nothing to compare in a clone outside the project's own
folder; ``faults`` is a check of the top only.) Sign-off's ``record`` check
passed at both levels (18 and 19 items), and every figure that
``runs/signoff.csv`` records for ``kdet_part`` and ``kdet_top`` came out
the same: partition setup +14.557 ps, hold +15.447 ps, 43.199 mW; top setup
+11.025 ps (func, SS), hold +10.265 ps (FF), 209.863 mW with the four
partitions, 42,340 synthesized cells, 45,880 timed endpoints, 456,595 um of
wire. The top's other figures: IR drop 1.60%, clock-pin slew 48.4 ps, port
skew 25.8 ps, 0 router markers, 0 DRC violations in the judged rules, all
five planted faults caught, mutants 100% (control 90%, survivors 94 and 98
as in bench 02).

The partition's final DEF and netlist and its three timing views are the
same files as run make 02's, and so are the top's final DEF and netlist:
the build repeats exactly at the pinned thread counts.

Time of each part
=================

The stage times of ORFS, in seconds, at eight threads (the top's final
stage at ten)::

    stage            kdet_part   kdet_top
    synthesis              178        100
    floorplan               81         77
    placement              502        667
    clock tree             342        292
    global route           570        371
    detailed route        3019        979   (25.3 GB and 8.9 GB)
    fill and final         262       1258   (the top's with the closure ECO)
    total                 4954       3744

* 20:31 to 21:56: the partition to GDS and its three views, one corner a
  session.
* 21:56 to 22:12: the partition's sign-off, beside the top's build.
* 21:56 to 22:59: the top to GDS. The closure ECO added the same 1,350 hold
  buffers in six rounds (783, 289, 161, 66, 47, 4) and left setup +11.0 ps
  and hold +35.0 ps (SS) and +10.3 ps (FF) on the flow's extraction.
* 22:59 to 23:59: the top's sign-off (drc 37 min, mutants 33 min, planted
  faults 23 min, side by side).
* 23:59 to 00:10: the own checks.

Make 02's estimate of 6 hours 20 minutes came from stage times taken beside
other runs; on an idle machine the whole run takes 3 hours 39 minutes.

Beside it
=========

At 22:59, once the top's GDS was written, ``make handoff`` was started in
the same clone at the lowest priority, with the out-of-memory score of its
processes at the maximum, so that the kernel would take it before the
sign-off. It wrote the base revision's hand-off views of both levels by
23:06. Its ECO partition, which ``make handoff`` builds from the clone's
routed partition when no base is given on the command line, was killed by
the kernel at 28 GB in its detailed route at 23:51, while the top's
sign-off ran its planted faults; none of ``make signoff``'s processes was
touched.

``make handoff-eco`` was started again at 23:52 in the same clone and
ended with exit status 0 at 01:10 (78 minutes, beside the own checks and
run CI 19): make built the ECO partition on the clone's routed partition
(12 cells added, detailed route with 0 violations), its views one corner a
session, the ECO top on them, and the ECO revision's hand-off views of
both levels. The ECO partition's and the ECO top's final DEF and netlist
are the same files as make 02's (ECO 03's figures).

Against make 02's hand-off, the abstracts, netlists, timing models,
latency files and SDC of both levels in both revisions are the same files,
the extractions differ only in their date line, and the GDS files were not
compared. So every hand-off view now comes from levels that make built in
a clean clone, with no database given on the command line; it is still
not one ``make handoff`` from an empty checkout in one piece, since it ran
in two calls after ``make signoff`` had built the base levels.

Layout pictures
===============

``make images`` in the clone afterwards wrote the four pictures in
``runs/``: the routed pictures are the same pixels as those committed
before (kdet_part 09, kdet_top 15's sixth closure), and the placed pictures
replace those of kdet_part 06 and kdet_top 08.
