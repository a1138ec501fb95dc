=================================================
Run kdet_top 15: the closure ECO's second version
=================================================

kdet_top 14's routed database (flow of commit 66d32f4, on kdet_part 10's
views) with the top's final stage run again by ``make top-final
NUM_CORES=8``, since the closure ECO (``flow/eco/closure_eco.tcl``, with
``flow/eco/eco_common.tcl`` the final stage's hooks) changed; no earlier
stage ran again. Six closures ran, 32 to 45 minutes each; figures below
name the closure they come from.

Changes, from kdet_top 14's misses
==================================

* Hold target 15 ps, and 25 ps at a macro's pins (was 10 ps): the new route
  took 12 ps from a ring SRAM's address pin left at +10 ps.
* A register clock pin over the slew ceiling (80 ps at SS) moves to the
  nearest leaf of the same root whose driver is nearer, with no macro in
  the box between them, before any leaf driver is resized.
  ``u_tables/u_gram/column[16][11]`` sat 25 um from its leaf, across the
  staging SRAM, and its wire ran round the macro: a larger driver had not
  helped.
* Each endpoint under the setup target at SS (5 ps after the route in the
  second and third closures, 10 ps before it from the sixth) has the cells
  of its worst path swapped to SLVT, one at a time, kept only if the
  endpoint gains and hold through the cell stays over 10 ps.

The six closures
================

=========  ==============================================  ===========================
closure    what it did                                     result
=========  ==============================================  ===========================
first      1,390 hold buffers; the sink rule followed      sign-off (timing, clocks,
           every buffer up to the clock port, so           electrical): hold at FF
           ``u_port0/llr_valid`` moved to a leaf of        +10.7 ps, clock slew
           another tap; no setup step                      passes; setup -3.5 ps on
                                                           1 endpoint
second     root at the first cell that is not a tree       flow's extraction: setup
           builder's buffer; 1,350 buffers; the setup      +1.9 ps after the route;
           step swapped a clock tap's delay buffer         session read -819.6 ps
           (``clk_tap_region_3_delay_2``) and a NAND2      after the swaps, the final
                                                           report 0 ps
third      clock cells left out of the swaps, swaps        sign-off (all groups up to
           judged on a new extraction and undone if        IR, the run then stopped):
           setup or hold got worse (commit 622f4c4)        setup +6.2 ps, hold +10.3
                                                           ps (FF), clocks, slew, IR,
                                                           RTL, gate-level pass;
                                                           routing and LVS fail
fourth     the router's 3 nm end stubs taken out           stopped: a patch (RECT) in
           (commit 9685fac)                                a wiring the encoder did
                                                           not know
fifth      patches encoded too (commit 995b8bc)            stopped by hand once the
                                                           patch loss below was found
sixth      swaps before the route, nothing written         first start stopped in
(kdet_top  after the extraction (commit a6b67b2);          OpenSTA (stale path ends
15)        endpoints looked up again by name after each    after a swap); second
           swap (commit 1225bf9)                           start: see below
=========  ==============================================  ===========================

The first closure's missed endpoint was ``u_merge/u_log/head_rank[1]`` to
``u_merge/side_next[8]``, a path of 14 logic stages in the LLR merge that
no edit touched: the new route alone took it from +0.5 to -3.5 ps on the
flow's extraction.

The third closure's router check and LVS
========================================

Sign-off's router check read the third closure's wires back into a fresh
database and found 34,103 markers: 24,199 minimum area on M2, 2,068 on M3,
1,626 on M4, corner spacing on M2 to M5 (540, 3,846, 1,123, 104), shorts
to the M2 rails among them, while the closure's detailed route had ended
with 0 violations. The same checker (``drt::check_drc``) on a 60 um window
at (300, 230) um read 30 markers on the flow's route before the closure and
64,209 on the closure's database, and a count of wire patches (RECT) in the
first 8,000 nets found 14,840 in the former and none in the latter.
Sign-off's power group noted the cause: extract_parasitics takes the
patches out of the wires, and the third closure wrote its database again
after the extraction that judged its setup swaps. The sixth closure swaps
before the route and writes nothing after the extraction.

LVS found 11 shapes of the database missing from the GDS, all on M2 at the
end of a path whose last point lies 3 nm past the one before with zero
extension (``u_dispatch/u_buffer/_0238_``: ``( 57000 * ) ( 56997 * 0 )``).
KLayout's DEF reader, which writes the flow's GDS, joined those paths
(twelve "Joining path" warnings in the merge log) and dropped the 6 nm of
the previous segment's extension beyond the stub. From the fourth closure
on, the script takes each such stub out (14 in the third closure's
database), by encoding the net's wire anew from its edited DEF statement;
on the third closure's database this changed exactly the 14 statements.

The third closure, from the final stage's log
=============================================

==========================  ==========================================
item                        third closure
==========================  ==========================================
before, flow's extraction   setup +0.5 ps (SS); hold -25.5 ps (SS),
                            -43.5 ps (FF)
clock sinks moved           ``u_tables/u_gram/column[16][11]`` (99.2 ps
                            at SS) to ``clkbuf_leaf_56`` of its gate,
                            3.8 um away; ``u_port0/llr_valid`` (85.5 ps)
                            to ``clkbuf_leaf_84`` of its tap, 12.2 um
hold buffers                1,350 BUFx2 (RVT) in six rounds (783, 289,
                            161, 66, 47, 4)
detailed route              every net again on the guides, 0 markers,
                            46,666 nets' wires removed
setup swaps                 1: ``u_merge/_3807_`` NAND2x1 R to SL,
                            ``u_merge/side_next[8]`` +1.9 to +6.2 ps
after, flow's extraction    setup +6.2 ps (SS); hold +35.0 ps (SS),
                            +10.3 ps (FF)
final stage                 1,905 s at eight threads
==========================  ==========================================

The sixth closure
=================

Its second start (commit 1225bf9, ``make top-final NUM_CORES=10``) put in
the same 1,350 hold buffers and moved the same two clock sinks, then
swapped six cells to SLVT before the route, on three endpoints:

==========================================  =====================  ==========
endpoint                                    setup at SS (ps)       cells
==========================================  =====================  ==========
``u_merge/side_next[8]``                    +0.5 to +10.3          2 NAND2x1
``u_dispatch/u_slots/slot_idle[16]``        +5.3 to +13.3          NAND2x1,
                                                                   OA211x2
``u_dispatch/u_round/log_close_count[22]``  +8.4 to +25.1          INVx1,
                                                                   OR3x1
==========================================  =====================  ==========

(the session's figures on the first route's extraction, before the new
route). Then, from the final stage's log and a partial sign-off:

==========================  ==========================================
item                        sixth closure (kdet_top 15)
==========================  ==========================================
detailed route              0 markers, 46,646 nets' wires removed,
                            about 30 minutes at ten threads
router stubs taken out      10
after, flow's extraction    setup +11.0 ps (SS); hold +35.0 ps (SS),
                            +10.3 ps (FF)
final stage                 about 45 minutes beside two sign-offs
GDS merge                   no "Joining path" warning (12 in the third)
wire patches                14,809 in the first 8,000 nets (0 in the
                            third closure)
``drt::check_drc``, 60 um   71 markers (third closure 64,209; the flow's
window at (300, 230) um     route before the closure 30)
==========================  ==========================================

``signoff run signoff/kdet_top.toml --only routing,lvs,slack,clocks -j 13``
on the tree of commit 8211014::

    PASS  slack
    PASS  clocks       16 of 16 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row kdet_top:routing: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row kdet_top:lvs: remove the row
    figures: wire_length_um=4.5659e+05 period_ns=1 setup_slack_ns=0.011025 hold_slack_ns=0.010265

Routing and LVS fail only on their pending rows, which this record's
commit removes. The full sign-off of the sixth closure has not been run.

Whole sign-off of the sixth closure
===================================

``signoff run signoff/kdet_top.toml -j 12 --record`` on the tree of commit
5d76a57, beside the partitions' release runs: every group up to ``goals``
passes (DRC on 273 of the die's 1,363 windows, 3,069 s), except::

    FAIL  levels       0 of 1 items passed
            fail kdet_part: no run of its own has judged this GDS; see 'signoff help levels'

The partition's ``6_final.gds`` in the flow's results carries a time of
23:42, later than kdet_part 10's sign-off: ``make top-final`` runs
``part-views``, whose ``finish`` step let ORFS merge the partition's GDS
again, and the file's bytes changed (its header holds the write time),
while the copy beside the views, which the top's GDS merges, kept the old
bytes. A partition run on the current file was started; the fault checks
of this top run had not ended when this was written.

A new ``signoff run signoff/kdet_part.toml -j 8`` on the partition's current
GDS gave ``SIGNOFF PASS kdet_part: 29 passed`` (record within 2%), and
``signoff run signoff/kdet_top.toml --only levels`` then failed only on the
pending row ``kdet_top:levels``, which this record's commit removes.

Release runs of the sixth closure
=================================

Nothing rewrote the partition's GDS after its last run (the same SHA-256 in
the flow's results and in kdet_part's report). ``signoff run
signoff/kdet_top.toml -j 8 --release`` on the tree of commit 896a928 (out
``build/signoff/kdet_top_release``), beside the ECO top's sign-off and make
01, took 3 hours and passed every check but the record::

    PASS  levels       1 of 1 items passed
    PASS  faults       5 of 5 items passed, 4344 s
    FAIL  record       18 of 19 items passed
            fail power_mw: 209.86, recorded as 37.068 (within 0.741)
    SIGNOFF FAIL kdet_top (not signed off): 30 passed; failed: record

The power check counts each placed partition with the power of its own run
once ``levels`` has judged that run's GDS: 37.1 mW at the top and 4 x 43.2
mW in the partitions. The recorded 37.1 mW came from the whole run of the
previous session, whose ``levels`` failed, so the partitions were left out
of it. ``signoff run signoff/kdet_top.toml --only power --record`` renewed
the figure (209.86 mW); every other figure of the release run lies within 2%
of the record (setup +11.0 ps, hold +10.3 ps, 45,880 timed endpoints,
456,595 um of wire, 7,651 um2 of cells).

The second release runs, ``signoff run signoff/kdet_top.toml -j 7
--release`` and ``signoff run signoff/kdet_top_eco.toml -j 7 --release`` on
the tree of commit ccab5bf, ran side by side for about 1 hour 30 minutes. By
their logs, read at that point, every check that had ended had passed, up
to and including the gate-level simulation; mutants, DRC, the planted
faults and the record had not ended. A shutdown of the machine then cut
both off, and their logs and reports were lost with the build folder, so
neither run gave a verdict.
