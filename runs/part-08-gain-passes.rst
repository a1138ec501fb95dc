=================================================
kdet_part 08: the partition with the gain passes
=================================================

Run kdet_part 08 built the partition from synthesis with the gain passes
(design review C1) and the register-naming hook, at eight threads, with the
flow of commit 440263e; its detailed routing was run again with the flow of
commit 0f6eb36 (the ECO stage removed), after the first attempt was killed by
the kernel for memory while a sign-off run, a trial ECO of the top and a CI
run shared the machine (25 GB for the router alone).

Synthesis gave 75,101 cells (71,500 for kdet_part 07), 8,072 flip-flops, and
cells and macros fill 55.2% of the frozen core. The floorplan check of 52 +-
1% starting utilization then failed in CI's flow step; it now holds the
frozen outline and a starting utilization at least 5 points under the
placement density (seen to fail at a density of 0.55).

================  ==========  ==============================================
stage             time        result (flow's estimate)
================  ==========  ==============================================
scan                          4 chains of 2,012 flops
clock tree        5.7 min     5,384 hold endpoints, 9,633 hold buffers
                              (kdet_part 07: 4,031 and 7,498)
global route                  no overflow (M2 to M6 at most 20.8%), 444 mm,
                              62% utilization; setup -1.3 ps, 47 slew
                              violations on one 47-load net in
                              post-detection (552 ps)
detailed route    69.5 min    12,828 markers after the first pass, 0 at the
                              end (machine shared with other runs)
final                         setup, hold, slew, load and fanout: no
                              violation; 58% utilization
================  ==========  ==============================================

Sign-off (``signoff run --record`` at commit c47344c, four threads, while
the top was built beside it) passed lock, placement, size, structure, grid,
design, equivalence, crossings, LVS, parasitics, slack, corners, macros,
rtl, exceptions, constraints, clocks, SDC, bench, power, coverage, IR drop,
routing, DRC, gate-level simulation, mutants and the outline goal, and
renewed ``runs/signoff.csv``::

    SIGNOFF FAIL kdet_part (not signed off): 27 passed; failed: electrical Figures:

===========================  ==============  ==============
figure                       kdet_part 07    kdet_part 08
===========================  ==============  ==============
setup, func SS               +11.1 ps        +16.0 ps
hold, FF                     +7.4 ps         +2.5 ps
IR drop, VDD                 0.59%           0.59%
clock insertion at SS (mean) 296.8 ps        320.5 ps
scan chains                  4 x 1,651       4 x 2,012
===========================  ==============  ==============

It missed one check::

    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 47 pins over; worst u_post_detection/_21062_/B 0.5507 ns (at most 0.32)

All 47 pins hang on one net, ``u_post_detection/_07489_``, driven by an
INVx1 whose input is a TIELO inside a multiplier (a product bit that is
always 0, crossing a kept module boundary). The net never switches, so
repair never sees it, while sign-off times its slew. The flow now replaces
every inverter or buffer behind a tie cell with a tie cell before the
floorplan (``flow/common/tie_constants.tcl``; 46 cells on this synthesis,
and CI 11's partition flow ran it). The partition has not been rebuilt with
it.

Hold at FF is +2.5 ps, under the 4 to 6 ps by which flat timing reads hold
inside a block worse than the block alone, so flat timing may miss it.
