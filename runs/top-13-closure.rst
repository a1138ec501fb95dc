=================================================
kdet_top 13: the top with kdet_top 12's fixes
=================================================

Run kdet_top 13 builds the top on the views of kdet_part 09, at eight
threads, with the closure inputs drawn from kdet_top 12's partial sign-off
(commit e0b60a5): setup and hold margins of 15 ps, a slew margin of 30%,
leaves of 12 sinks, scan chain ends at the flops nearest each chain's median
latency, the partition models' early arcs at 85% in the flow's own mode,
and the grid with M8 from 4 um and M6 every 2.16 um over the SRAMs. It was
in detailed routing when this record was written, so it has no sign-off
figures.

Tree step
=========

The first two attempts crashed in the resizer (signal 11 in
``RepairDesign::repairDriver``, in ``dbNetwork::net`` of a stale term) in
the ``repair_design`` that ``flow/common/post_cts.tcl`` ran right after the
scan restitch. A trial with kdet_top 12's restitch, which chose the chains'
ends by walk order, crashed at the same point, so the new choice of chain
ends is not the cause. That repair is now left to the one after global
routing, which runs in a fresh session; the tree step then passed.

The balance brought every tap's mean arrival to within 26 ps of the target
of 711.8 ps at SS (the partition's own 343.8 ps behind its tap included):
the partition taps at 696.6 to 723.3 ps after the tree, the top's region,
gate and port taps from 414.7 to 575.3 ps to 700.8 to 726.9 ps with up to 12
delay buffers each. Repair then inserted 1,938 hold buffers (kdet_top 12:
1,117 to 1,258 on kdet_part 08).

Global route
============

With the platform's 25% adjustment on every layer, global routing ended
with one gcell over by one track on M6 in the LLR merge's corner (capacity
4, usage 5, at 254.8, 243.4 um) among the skid banks' gated trees, where the
grid's M6 straps now stand every 2.16 um. Going on with it
(``-allow_congestion``), the incremental route after repair spent over 25
minutes in maze routing and was stopped. With 16% on M6, the router's own
proposal (GRT-0704), global routing had no overflow (13.7% of the
resources) in 78 s.

After global routing the flow read setup +13.7 ps and hold +5.2 ps: 537
hold endpoints took 208 buffers, and the last, the reset synchronizer's
first stage behind ``rst_core_n`` in the flow's mode, stayed under the 15 ps
margin (RSZ-0064). kdet_top 12 read hold +4.8 ps in the flow and -12.6 ps
at sign-off, so hold may miss again at sign-off.

Scan chains: seven ``clk_core`` chains of 1,500 to 1,506 flops and one
``clk_smp`` chain of 292.
