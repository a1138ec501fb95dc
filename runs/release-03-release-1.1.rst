=========================================
Run release 03: the release runs of 1.1
=========================================

Inputs: the layouts of run R11 01 in this repository's build folder
(release 1.0's partition and ECO partition rebuilt by ``make``, ECO 04's
ECO of release 1.0's routed top by ``make r11-top`` and ``make
r11-eco-top``), with the project's tree at commit f460c1e. The four runs::

    signoff run signoff/kdet_part.toml --release -j 5
    signoff run signoff/kdet_part_eco.toml --release -j 5
    signoff run signoff/kdet_top.toml --release -j 6
    signoff run signoff/kdet_top_eco.toml --release -j 6

The two partitions ran side by side, then the two tops, whose ``levels``
and ``power`` read the partitions' runs.

Verdicts
========

::

    SIGNOFF PASS kdet_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kdet_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kdet_top: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS kdet_top_eco: 32 passed; not applicable: antenna, rebuilt

Every ``record`` item passed: each figure lies within the tolerance of
``runs/signoff.csv``, so no figure was recorded again.

Figures
=======

From each run's ``report.json``; slack in ps, SS for setup and FF for hold.

==================  =========  =============  ========  ============
figure              kdet_part  kdet_part_eco  kdet_top  kdet_top_eco
==================  =========  =============  ========  ============
setup slack         +14.6      +15.6          +11.0     +11.0
hold slack          +15.4      +16.8          +10.3     +10.3
power (mW, TT)      43.2       43.2           209.9     209.9
IR drop             0.59%      0.59%          1.60%     1.60%
clock skew (ps)     86.0       86.1           155.4     155.4
port skew (ps)      18.5       17.6           25.7      25.7
clock slew (ps)     22.3       23.8           48.4      48.4
synthesis cells     75,096     75,136         41,996    41,996
placed cells        90,754     90,766         48,408    48,408
wire (um)           330,508    330,613        457,223   457,223
DRC violations      0          0              0         0
cells added, moved  n/a        12, 0          28, 0     28, 0
mutants, all        96.7%      96.7%          100%      100%
mutants, control    100%       100%           90%       85%
lines, branches     100%,      100%,          99.9%,    99.9%,
                    99.4%      99.4%          99.4%     99.4%
planted faults      n/a        n/a            5 of 5    5 of 5
==================  =========  =============  ========  ============

The tops' ECO counts are against release 1.0's routed top (``[frozen]``,
three new registers allowed by name). Surviving mutants: 25 of the
partition's draw (both revisions); 94 and 98 of the top's, and 94, 98 and
107 of the ECO top's, the draws of R11 01. Runs bench 02, bench 03 and
R11 01 give why none is visible at the ports.

Own checks (run own 06)
=======================

``make own-checks`` on the netlists and extraction that R11 01's runs of
``signoff run --record`` wrote, for each revision (copied aside first, since
a release run empties its folder), at 14:57 to 16:07 beside the release runs:

==========================  ======================  ======================
check                       base revision           ECO revision
==========================  ======================  ======================
scan shift                  PASS, 4 chains of       PASS, the same
                            2,012 a partition, 24
                            of 292 to 2,012 at the
                            top
flat timing, func SS        setup +11.0, hold       setup +11.0, hold
                            +35.8                   +35.8
flat timing, func FF        hold +10.3; across an   hold +10.3; across an
                            edge +26.2, inside a    edge +25.9, inside a
                            partition +15.4         partition +16.8
crossing nets left split    0 of 952                0 of 952
clock tree, clk_core, SS    PASS, skew 166.9 ps,    PASS, the same
                            insertion 597.2 to
                            764.2 ps over 42,706
                            registers
clock tree, clk_smp, SS     skew 11.6 ps            the same
SLVT share                  partition 0.81%, top    partition 0.81%
                            0.61%                   (736 of 90,766), top
                                                    0.61%
==========================  ======================  ======================

Hand-off views
==============

``make handoff`` with each revision's database folders given on the command
line (the partition's flow results, ``build/eco/part``, ``build/r11/top``
and ``build/r11_eco/top``), so that no stage was rebuilt: exit status 0,
fourteen views a level in each revision. The partition's Liberty, latency
and LEF views of both revisions are byte for byte the views that the tops'
sign-off read.

Not run: ``make signoff`` and ``make handoff`` over release 1.1 from a clean
checkout in one piece.

The tag ``release-1.1`` marks commit f460c1e, the tree of these runs.
Run CI 21 ran ``.ci/run`` on a clean clone of the same commit, with an empty
HOME, beside the tops' runs: 14 passed, 0 failed.
