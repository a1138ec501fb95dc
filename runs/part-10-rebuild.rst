==========================================================
kdet_part 10: the signed-off partition rebuilt from empty
==========================================================

Run kdet_part 10 built the partition again from synthesis to GDS with ``make
part-final NUM_CORES=8`` from an empty build folder, with the flow of commit
ada6a89 (the partition's settings and hooks as in kdet_part 09; the top's
hook changes since then do not reach the partition), and wrote its views one
corner a session.

================  ==========  ==============================================
stage             time        result (flow's estimate)
================  ==========  ==============================================
synthesis         4.4 min     75,096 cells, as kdet_part 09
floorplan, place  14.6 min
clock tree        7.9 min
global route      15.8 min    no overflow
detailed route    65.1 min    0 markers at the end, 25.5 GB
final             6.2 min     setup +14.56 ps, no hold violation
total             114 min     at eight threads, beside a clean-clone CI run
================  ==========  ==============================================

Sign-off (``signoff run signoff/kdet_part.toml -j 4 --record``, 58 min, with
the configuration of commit 0a69138,
beside the top's build and the ECO route)::

    SIGNOFF PASS kdet_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it recorded equals kdet_part 09's (setup +14.557 ps, hold
+15.447 ps, power 43.199 mW, 33,448 timed endpoints), so ``runs/signoff.csv``
did not change: the partition's build repeats exactly at eight threads.
