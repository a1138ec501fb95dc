=================================================
kdet_top 11: the clock trunk and balanced taps
=================================================

Run kdet_top 11 rebuilt the top from synthesis on the views of kdet_part 07
(build/trialflow, eight threads, flow of commit 587436d with the west pins
of commit 440263e), to judge the new clock structure, the power grid above
the partitions, the reset hold in shift, the fanout bound and the eight scan
chains before the partition with the gain passes was ready.

Cause
=====

Run kdet_top 10 and own 02 traced most of the top's misses to its clock tree.
The stock tree builder took the partitions' clock pins as macro sinks with
the clock tree path of their views, which ``write_timing_model`` gives as 0
to 1,916 ps at SS, and balanced the top's registers against that with
chains of up to 15 delay buffers. The top's registers came out 700 to 867 ps
deep, about 100 ps after the partitions' registers, so hold across a
partition's edge missed by 57 ps in flat timing, and the 5% derate on the
deep unshared paths cost setup and hold everywhere. The merge's gated
branches arrived 170 ps after their neighbours (the worst setup path of run
10 launched from a skid register at 861 ps into ``sram_address`` clocked at
691 ps), and the LLR port registers spread over 85 ps.

Fix
===

``flow/top/clock_trunk.tcl`` builds a trunk from the west pin to a root over
the middle of the row and four partition taps of equal length, and puts the
top's sinks on taps of their own: registers by column, clock gates by column
and branch size, and each bus's port registers. The tree builder builds only
below the taps and gates (``-clk_nets``). ``flow/top/clock_balance.tcl``
then delays each tap until its registers' mean arrival meets the latest
group, a partition's registers counting at the tap plus the partition's own
delay, which the views now write (296.8 ps at SS for kdet_part 07).

On the placement of run kdet_top 10 the first try moved late clock gates up
their column's tree, which loaded a tap with 194 sinks (540 ps of slew) and
made the record gates 450 ps late. Gates on taps of their own replaced it.

Figures
=======

Tree step on run 10's placement, slow corner, flow's estimate:

===========================  =================  ==================
figure                       run 10             tree of this run
===========================  =================  ==================
top registers, clk_core      700.6 to 867.2 ps  group means 657 to
                                                682 ps
LLR port registers           644 to 736 ps      663 to 674 ps
hold endpoints before repair 3,958              525
hold buffers after the tree  3,880 to 4,225     1,117 to 1,258
===========================  =================  ==================

This run, from synthesis: 8 top chains of 1,500 to 1,506 flops (clk_core)
and 292 (clk_smp); after the tree setup +0.11 ps and hold +5.0 ps with 1,117
hold buffers; global routing with no overflow (13.6% of the resources, 540 mm)
and setup +0.10 ps; detailed routing with 0 markers; 60 minutes to GDS.

Sign-off of the GDS (``signoff run -D flow=build/trialflow``), against run 10:

===========  ==========================  ===================================
check        kdet_top 10                 kdet_top 11
===========  ==========================  ===================================
setup, SS    -49.5 ps, 26 endpoints      -16.5 ps, 2 endpoints
hold, FF     -13.3 ps, 113 endpoints     -22.4 ps, 125 endpoints
hold, shift  -79.8 ps from rst_core_n    FF -22.4 ps, the same paths as func
slew         25 pins, up to 374 ps       2 pins, up to 322 ps
clock slew   144 ps at TT, 99 pins       79 ps at TT, 10 pins
port skew    85 ps (LLR)                 74 ps, one register of 167
                                         (``h_loaded[13]`` behind a gate)
IR drop      VDD 11.4%, VSS 4.3%         VDD 5.3%, VSS 4.3% at the sample
                                         FIFO's register file
rtl          7,742 registers differ      passes
===========  ==========================  ===================================

ECO on the routed database
==========================

An ECO stage after detailed routing was tried on this run's routed database
(``flow/common/eco.tcl`` of commit bfbb901, at four threads). It extracted
the wires, wrote and read them back as SPEF so that both corners got them,
and then saw what sign-off saw: setup -16.5 ps, hold -24.7 ps, 2 slew
violations. Repairing inside an incremental global route legalized the
whole top after every move and had made 10 iterations in 4 minutes, with no
buffer inserted, when it was stopped. Outside it, repair took a minute (27
buffers for slew, 116 hold buffers, 3 cells resized), but the level then had
to be routed again, and with every wire rerouted the result was worse than
before::

    eco: before setup -16.5 ps, hold -24.7 ps, 2 slew and 0 load violations
    eco: 319 cells added, 5 resized
    eco: after setup -72.4 ps, hold 1.1 ps, 28 slew and 12 load violations

The stage was taken out of both flows. An ECO has to keep the wires of the
nets it does not touch and route only the changed ones.

Power grid
==========

The drop map of the sign-off run showed the whole strip 10 to 37 mV down,
worst at the sample FIFO's register file in the north-west. The M9 straps,
which carry the bump sites, ended at y = 253.88 um, because the last M8
strap of the 40 um pitch lay below, so the strip above had no bump at all:
72 VDD bumps, none above y = 229 um. The grid was rebuilt on this run's
final database and sign-off's drop check run alone, with the bump file
generated again from each grid:

======================================================  ======  ======
grid                                                    VDD     VSS
======================================================  ======  ======
this run (M8 every 40 um, M7 every 10.8 um)             5.31%   4.32%
M8 every 33 um, so that M9 and its bumps reach y = 278  3.52%   3.54%
and M8 every 20 um, M7 every 5.4 um                     2.50%   2.96%
and M5 every 2.16 um and M6 over the SRAMs              2.09%   2.52%
======================================================  ======  ======

The worst point stays at the FIFO's register file (14.6 mV on VDD in the
last grid), whose M4 supply bars meet few M5 straps; in the third grid the
cells in the row above it came next (11.7 mV, VSS 15.8 mV).

What followed: leaves of at most 16 sinks for the clock slew; a gate whose
enable comes from a bus joins the bus's port group; the last grid.

Run kdet_top 12 repeated the top from synthesis on kdet_part 08's views with
the present grid, leaves of at most 16 sinks and the bus gates in the port
groups (flow of commit c47344c). At the tree the group means lay within 677
to 699 ps at SS (the partitions' own delay is now 320.5 ps), and repair
inserted 1,016 hold buffers for 469 endpoints; global routing had no
overflow (13.8%, 541 mm), setup and slew met by the flow's estimate and hold
+4.8 ps. It was in detailed routing when this record was written, so it has
no sign-off figures.
