=====================================================
kdet_top 10: the top to GDS and through sign-off
=====================================================

Run kdet_top 10 repeated kdet_top 09 from global placement with a hold margin
of 5 ps at the top, on the views of kdet_part 06, at eight threads, with the
flow of commit 8e670c6 (the GDS merge of commit 6e053f3 added the partition's
layout). The chains were again put in tree order after the tree.

================  ==========  ==============================================
stage             time        result (flow's estimate)
================  ==========  ==============================================
clock tree        2.6 min     setup -224.8 to +0.17 ps; hold 1,317 endpoints
                              to +5.0 ps with 4,225 buffers
global route      11.7 min    no overflow (M2 19.8%, M4 19.0%, M6 18.6%,
                              555 mm); setup +0.72 ps; hold 513 endpoints to
                              +5.0 ps with 889 buffers
detailed route    19.5 min    21,132 markers after the first pass, 0 after
                              the eighth
final             3.5 min     extracted: setup -49.5 ps, hold -23.2 ps
================  ==========  ==============================================

Sign-off ran on the GDS twice: first with no clock-crossing entries at the
top and with faults that named sign-off's own folders, then, after commit
c64030f, with ``--record``. The first run took 26 minutes, 8.5 of them in
DRC on 273 of the 1,363 windows. It passed 22 checks, among them DRC, LVS
(metal traced to the pins), routing, power (196.8 mW, four partitions at
40.15 mW each), gatesim and mutants, and it missed these:

===========  =====================================================================
check        miss
===========  =====================================================================
slack        setup -49.5 ps (func, SS, 26 endpoints, TNS -531 ps) into
             ``u_merge/sram_address``; hold -79.8 ps in shift from ``rst_core_n``
             to the core reset synchronizer; func hold -23.2 ps (SS) on a scan
             input and -13.3 ps (FF, 113 endpoints)
clocks       port skew 85 ps at the LLR port registers (limit 50); clock slew
             144 ps at TT on 99 pins behind the merge's skid clock gates (limit 60)
electrical   25 pins over the 320 ps slew limit at SS, the worst a scan input
             in the merge's skid buffer (374 ps)
ir           VDD 11.4% and VSS 4.3% (limit 1.75%); the worst cells sit in the
             first row above partition P3, whose rail reaches the grid only
             from afar
rtl          7,742 of 9,464 registers differ from the RTL, for the reasons
             found in the partition (kdet_part 07)
crossings    the FIFO's Gray pointers and handshake and the two reset
             synchronizers had no entry; with the entries of commit c64030f
             the check passes (run with ``--only crossings``)
faults       every planted fault errored, because the copies lacked the
             netlists
===========  =====================================================================

In the slack reports the top's registers are clocked 750 to 860 ps after
the clock pin at the slow corner, through chains of up to 15 delay buffers
(BUFx12) that the tree builder inserted to balance latency. Most of the
slack lost to the 5% derate comes from that depth, which the next pass
should cut. The worst setup path also has a net of 56 loads whose slew
reaches 261 ps after routing. None of these misses was mended in this pass;
they stand in ``signoff/pending`` with their figures.

The second run (``--record``, 67 minutes beside other work) gave the same
figures and passed 23 checks, crossings now among them. Four of the five
planted faults were caught; the flat-timing fault could not be judged,
because flat timing fails on the clean design too (run own 02). The pending
rows for the top were written while that run was under way, so its verdict
reads FAIL where they would make it OPEN::

    SIGNOFF FAIL kdet_top (not signed off): 23 passed; failed: rtl, ir, clocks, electrical, faults; open: slack, levels; not applicable: frozen, antenna, rebuilt, record
