=================================================
kdet_top 13: the top with kdet_top 12's fixes
=================================================

Run kdet_top 13 builds the top on the views of kdet_part 09, at eight
threads, with the closure inputs drawn from kdet_top 12's partial sign-off
(commit e0b60a5): setup and hold margins of 15 ps, a slew margin of 30%,
leaves of 12 sinks, scan chain ends at the flops nearest each chain's median
latency, the partition models' early arcs at 85% in the flow's own mode,
and the grid with M8 from 4 um and M6 every 2.16 um over the SRAMs. It was
routed with 0 router markers in about 32 minutes and finished at 11:20.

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
margin (RSZ-0064).

Scan chains: seven ``clk_core`` chains of 1,500 to 1,506 flops and one
``clk_smp`` chain of 292.

Sign-off
========

``signoff run signoff/kdet_top.toml -j 6 --only timing,clocks,electrical,ir
--out build/signoff/top13``::

    SIGNOFF FAIL kdet_top (not signed off): 5 passed; failed: ir, electrical; open: slack, clocks

IR drop and signal slew failed only on their pending rows, which nothing
failed under any more; the rows were removed.

===========================  ==================  ==================
figure (sign-off)            kdet_top 12         kdet_top 13
===========================  ==================  ==================
setup, func SS               -18.4 ps            +6.8 ps
hold, SS (func and shift)    -12.6 ps            +15.6 ps
hold, FF                     -10.5 ps            -12.5 ps, 104 endpoints
port skew, SS                95 ps               25.7 ps
clock slew, TT               59.15 ps            92.5 ps on 2 pins
signal slew, SS              330 ps              289 ps
IR drop                      2.52%               1.60% VDD, 1.56% VSS
===========================  ==================  ==================

The worst hold path at FF::

    u_tables/u_copy/issue_word[15] (leaf 51 of region 1, clock at 365.1 ps)
      to u_tables/u_copy/tw_data[25] (leaf 25 of region 2, clock at 482.9 ps)
    clkbuf_leaf_25_clk_tap_region_2_net/Y  delay 91.5 ps, from a parent
      clkbuf_4_1_0 with 36 fF of load
    slack -12.5 ps

The flow's repair after global routing read +5.2 ps there; the leaf's wire
is longer on the routed layers than the flow's clock wire estimate (M5).

Own checks
==========

``make -k flat-timing clock-tree`` with ``KDET_TOP_NETLIST`` and
``KDET_TOP_PARASITICS`` set to the partial sign-off's netlist and
extraction, on kdet_part 09's sign-off netlist and extraction::

    mode   cor   setup_ps    hold_ps   setup and hold by class (top, inside, boundary)
    func   SS         6.8        5.6   setup-top 6.8  setup-inside 17.5  hold-boundary 5.6  hold-top 15.6  hold-inside 41.2
    func   FF       270.8      -12.5   hold-top -12.5  hold-boundary -7.7  hold-inside 11.4
    FLAT_TIMING FAIL: worst setup 6.8 ps (func SS), worst hold -12.5 ps (func FF)
    CLOCK_TREE PASS: clk_core skew 204.5 ps, insertion 583.0 to 787.5 ps over 42703 registers (func_SS)

Hold across a partition's edge at FF went from -25.1 ps (kdet_top 12 with
kdet_part 08) to -7.7 ps, and inside the partitions it stays at +11.4 ps of
the 15.4 ps that the partition alone reads.
