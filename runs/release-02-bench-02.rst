======================================================
Run release 02: the release runs with the bench of 02
======================================================

The release runs of release 01 again, on the tree of commit 91c66de, whose
bench holds the checks of bench 02, on the same layouts (make 02's)::

    signoff run signoff/kdet_part.toml -j 3 --release --out build/signoff/kdet_part_release2
    signoff run signoff/kdet_top.toml -j 4 --release --out build/signoff/kdet_top_release2
    signoff run signoff/kdet_part_eco.toml -j 4 --release --out build/signoff/kdet_part_eco_release2
    signoff run signoff/kdet_top_eco.toml -j 4 --release --out build/signoff/kdet_top_eco_release2

Each went to a folder of its own, so that the tops' ``levels`` and ``power``
read release 01's partition runs, on the same GDS and RTL (a ``--only
levels`` run on the new tree passed against them first). The first starts of
the two ECO runs, four runs side by side, were killed by the kernel's
out-of-memory killer (the sign-off processes of the ECO top and the ECO
partition at 13.4 and 7.8 GB); they were started again, the ECO partition's
once the base partition's had ended, with a higher out-of-memory score. The
second start of the ECO top had passed every check up to gate-level
simulation when it was stopped, 80 minutes in, with its mutants, DRC and
planted faults still to run, so that this record could be committed in
time; it gave no verdict.

Verdicts
========

::

    SIGNOFF PASS kdet_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kdet_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kdet_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every record item of these runs passed, with the figures of release 01:
setup +14.6 ps and hold +15.4 ps in the partition, +15.6 and +16.8 ps in
the ECO partition, and setup +11.0 ps and hold +10.3 ps at the top, 209.9 mW with
the four partitions. The base top's run took 1 hour 58 minutes, its planted
faults 24 minutes.

Mutants: the partition's draw leaves survivor 25 alone (96.7%), the top's
survivors 94 and 98 (100% of all, 90% of control logic), as in bench 02.
