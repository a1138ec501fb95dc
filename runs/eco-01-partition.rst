=============================================
ECO 01: the half step on the routed partition
=============================================

Run ECO 01 applied the ECO revision to the signed-off database of kdet_part
09 with ``make eco-part`` (``flow/eco/part_eco.tcl``), from the flow of
commit b817e2a, at six threads beside the top's build.

Function
========

Before the layout, sign-off's function groups ran on both ECO
configurations (``signoff run signoff/kdet_part_eco.toml`` and
``signoff/kdet_top_eco.toml`` with ``--only lock,design,bench,coverage,mutants``,
four threads), on the patched copy of the RTL that ``make eco-rtl`` makes:

=================  ==================================  ==================================
group              ``kdet_part_eco``                   ``kdet_top_eco``
=================  ==================================  ==================================
lock, design       pass                                pass
bench              15 of 15 items, 202 s               16 of 16 items, 185 s
coverage           lines 100%, branches 99.4%          pass, 172 s
mutants            93.3% by the design's own bench     pass, 1,522 s
=================  ==================================  ==================================

The bench's workload kept a tone interval of 32 cycles, a symbol of 31,904
cycles and 928 cycles a round of reloads on the ECO RTL. ``make eco-synth``
gave 75,141 cells for the ECO partition.

Layout
======

Attempts, in order:

1. The first script kept the wires of every net it did not change and asked
   the detailed router to route the rest. The router routed every net again
   over the kept wires and stood at 760,415 violations a third of the way
   through its first pass; keeping only the changed nets' guides gave the
   same (760,448). Both runs were stopped.
2. The resizer's hold repair of the new paths stopped on EST-0104
   (inconsistent parasitics state) with the base's extraction loaded. It was
   replaced by a report of hold at the new D pins.
3. With every signal net routed anew on the guides, the router ended with 0
   violations after 71 minutes (18,663 after its first pass), no antenna
   violation, and the script counted 10 cells added, none moved, resized or
   removed, and 27,337 nets with other wires than the base. The report of
   the new cells after it had a bad substitution and stopped the script
   before the database was written; the database is now written first, and
   the run was started again at seven threads.

Figures of attempt 3, from its log:

==========================  ==========================================
item                        ECO 01
==========================  ==========================================
cells added                 10 (2 for the comparison, 8 for the step)
cells moved                 0 (every base cell locked)
fill cells removed          120, under the new cells
hold at the new D pins      +26.9 ps at FF, placement estimate
                            (``g_user[3].w_word[0]``)
nets with other pins        22
detailed route              0 violations, 71 min at six threads, 28.6 GB
==========================  ==========================================

The gates: ``NAND2x2`` and ``AND2x2`` on the QN outputs of ``g_q[15]`` and
``g_q[14]``, seven ``AO22x2`` for step bits 0 to 6 and an ``AND2x2`` for bit
7, in the registers' Vt (L). The step registers are named
``g_user[0].applied_step[*]`` in the base netlist, where synthesis merged
the eight users' copies into user 0's.

ECO 02: the script on kdet_part 10
==================================

``make eco-part NUM_CORES=6 ECO_BASE_PART=build/flow/part/results/asap7/kdet_part/base``
ran the script of commit ada6a89 on kdet_part 10, which is kdet_part 09
rebuilt to the same sign-off figures. A first start at seven threads was
ended by the kernel's out-of-memory killer 40% into detailed routing, while
the top and the partition's sign-off ran beside it (it had been given the
higher OOM score so that they would survive); it was started again at six.

==========================  ==========================================
item                        ECO 02, from its log
==========================  ==========================================
cells added                 10, the same gates as ECO 01
cells moved                 0 (every base cell locked)
cells resized, removed      0, 0
fill cells removed          120, under the new cells
nets with other pins        22
nets with other wires       27,337 (every signal net routed again)
hold at the new D pins      +26.9 ps at FF, placement estimate
                            (``g_user[3].w_word[0]``)
detailed route              0 violations, 93.5 min at six threads,
                            27.9 GB peak, beside the top's route
antennas                    0
slack, flow's extraction    before: setup +14.6 ps, hold +15.4 ps;
                            after: setup +15.3 ps, hold +15.5 ps
==========================  ==========================================

Sign-off of ECO 02 (``signoff run signoff/kdet_part_eco.toml -j 6``, not
recorded)::

    SIGNOFF FAIL kdet_part_eco (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults
    fail slew/func/SS: 41 pins over; worst u_post_detection/_16322_/A 0.3391 ns (at most 0.32)
    fail slew/func/FF: 42 pins over; worst u_post_detection/_16322_/A 0.3501 ns (at most 0.32)
    error run: runs/signoff.csv has no row for kdet_part_eco: run once with --record, and commit it

Frozen (10 cells added, 0 moved), equivalence with the patched RTL, DRC,
LVS, slack, clocks, IR, gate simulation and mutants pass.

ECO 03: slew margin for the new route
=====================================

ECO 02's full reroute took ``u_post_detection/net8112`` (a BUFx10 placement
buffer, 104 loads, 102 um of wire) from 312.7 ps of slew at FF in the base
to 350.1 ps, over the 320 ps limit, with 41 other pins of it and its
neighbour over as well. The script now gives every signal net of eight
loads or more whose worst load reads over 290 ps on the base's extraction a
buffer of its driver's size at the mean of the half of its loads farthest
from the driver, which takes those loads over. All fill is removed before
the legalizer and placed again after the route: with fill cleared only
around the new cells, the first start stopped on DPL-0036 (two fillers that
the two BUFx10 could not pass). ``make eco-part NUM_CORES=6`` on kdet_part
10 with the script of this change:

==========================  ==========================================
item                        ECO 03, from its log
==========================  ==========================================
nets split for slew         2: ``u_post_detection/net8112`` (312.7 ps,
                            52 of 104 loads to ``eco_slew_buffer_0``),
                            ``u_post_detection/net8127`` (298.0 ps,
                            44 of 88 loads to ``eco_slew_buffer_1``)
cells added                 12: the 10 gates of ECO 02 and 2 BUFx10
cells moved                 0 (every base cell locked)
cells resized, removed      0, 0
nets with other pins        26
nets with other wires       27,650 (every signal net routed again)
detailed route              0 violations, about 80 min at six threads,
                            28 GB peak, beside the top's closure
antennas                    0
slack, flow's extraction    before: setup +14.6 ps, hold +15.4 ps;
                            after: setup +15.6 ps, hold +16.8 ps
==========================  ==========================================

The ECO top
===========

``make eco-top`` times kdet_top 15's sixth closure on ECO 03's views. The
ECO partition keeps the base abstract byte for byte (make compares the two
LEFs), and the top meets timing on the new models with no edit, so the ECO
top's database is the base top's final database, unchanged, and its GDS
merges ECO 03's GDS in place of the base partition's. Sign-off does not
compare a frozen start with an identical file ("frozen.start is the final
layout itself"), and OpenROAD does not read back the base top's DEF (its
soft, partial placement blockages stop the parser), so
``signoff/kdet_top_eco.toml`` names the base top's ``6_1_fill.odb`` as the
start: the closure's database, from which the final report wrote
``6_final.odb`` with other bytes and the same layout.

``signoff run signoff/kdet_top_eco.toml -j 6 --record`` on the tree of commit
a88b208, beside the top's release run: ``SIGNOFF PASS kdet_top_eco: 31
passed``, recorded in ``runs/signoff.csv``.

==========================  ==========================================
item                        kdet_top_eco, sign-off
==========================  ==========================================
frozen                      6 of 6 (placement, clock tree, ports, pins,
                            pin order, outline)
cells added, moved          0, 0 (goal ``eco_cells_added_moved`` at most
                            200)
cells resized, removed      0, 0
nets rerouted               0
equivalence                 passes, against the base synthesis (the
                            top's RTL is the same in both revisions)
levels                      passes on kdet_part_eco's run
slack                       setup +11.0 ps (SS), hold +10.3 ps (FF),
                            the same top paths as the base
power                       209.9 mW at TT, four ECO partitions included
==========================  ==========================================
