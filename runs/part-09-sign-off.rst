=========================================
kdet_part 09: the partition signed off
=========================================

Run kdet_part 09 built the partition from synthesis to GDS with ``make
part-final`` at eight threads from an empty build folder, with the flow of
commit e0b60a5 (the tie fold of ``flow/common/tie_constants.tcl`` and a hold
margin of 22 ps, against 0 in kdet_part 08), and wrote its views one corner
a session with ``make part-views``.

================  ==========  ==============================================
stage             time        result (flow's estimate)
================  ==========  ==============================================
synthesis         5.1 min     75,096 cells (kdet_part 08: 75,101; the tie
                              fold takes the inverters behind tie cells)
clock tree        8.7 min     5,986 hold buffers (kdet_part 08: 9,633 with
                              no margin in the tree step)
global route      18.7 min    1,280 more hold buffers, no overflow,
                              456 mm
detailed route    67.2 min    18,762 markers after the first pass, 0 at the
                              end, 26.6 GB
final             5.2 min     setup +14.6 ps, hold +14.4 ps; 93,679 cells
                              and 64% utilization
total             123 min
================  ==========  ==============================================

Sign-off (``signoff run signoff/kdet_part.toml -j 6 --record``, beside the
top's build) passed every check::

    SIGNOFF PASS kdet_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first attempt failed only because the pending row of the electrical
check, which the tie fold closed, was still listed ("nothing fails under the
pending row kdet_part:electrical: remove the row"); the row was removed and
the run repeated.

===========================  ==============  ==============
figure (sign-off)            kdet_part 08    kdet_part 09
===========================  ==============  ==============
setup, func SS               +16.0 ps        +14.6 ps
hold, FF                     +2.5 ps         +15.4 ps
signal slew                  551 ps (fail)   pass
clock slew at TT             pass            22.3 ps
port skew, SS                pass            18.5 ps
IR drop, VDD                 0.59%           0.59%
power                        n/a             43.2 mW
===========================  ==============  ==============

Report lines::

    setup/func/SS  0.014557 ns, u_post_detection/column[0]$_DFF_P_/QN to u_post_detection/u_mul_den/low[20]$_DFF_P_/D
    drop/VDD       0.59186 % (at most 0.75), 4.14 mV at u_matched_filter/u_staging/u_macro
    port_skew/func/SS/clk_core 0.01847 ns (at most 0.05); 0 of 238 port registers over

Hold at FF now leaves 15 ps for the 4 to 6 ps by which flat timing reads
hold inside a block worse than the block alone.
