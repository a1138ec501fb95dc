==============================================
kdet_top 14: the top with its closure ECO
==============================================

Run kdet_top 14 builds the top from synthesis on the views of kdet_part 10
(the same as kdet_part 09's), at eight threads, with kdet_top 13's settings
and two changes of this run: the repair after global routing in a hook of
its own with no hold repair (``flow/top/post_grt.tcl``), and the closure ECO
in the final stage (``flow/eco/closure_eco.tcl``). Flow of commit 86f0e0d.

Global route
============

The first attempt used the flow's own repair. Setup went from -60.9 ps on
158 endpoints to +15.5 ps, as in kdet_top 13. Hold repair then met 536 of
537 endpoints within 70 passes; the last, the scan input of
``u_tables/u_gram/column[16][11]`` at -24.1 ps, stood still for over 370 more
passes while buffers went in and out again, and the run was stopped after
26 minutes. The same repair in a hook, with ``-max_passes 100``, went the same
way past pass 440, so the bound does not reach the hold repair. That
register sits at the LLR merge's corner, where kdet_top 13's global route had
its one overflow; its clock leaf (``clkbuf_leaf_61`` of the gated
``column_clk``) is 25 um away, and the estimate of that leaf's wire put its
capture clock about 60 ps later than the placement estimate did (hold at
its D pin -43.4 ps, against +14.1 ps at the scan input on the placement
estimate).

The hook now repairs slew, load and setup only, and leaves hold to the
closure ECO on the routed wires. Global route: no overflow, 547 mm,
10.9 min; setup +13.7 ps and hold -43.4 ps on the global route estimate.
Detailed route: 18,870 markers after the first pass, 0 at the end, 27.1 min,
9.2 GB.

Closure ECO
===========

On the flow's extraction of the routed top, in the flow's mode::

    closure ECO, before (slow): setup WNS 0.5 ps, TNS 0.0 ps; hold WNS -25.5 ps, TNS -46.3 ps
    closure ECO, before (fast): setup WNS 274.3 ps, TNS 0.0 ps; hold WNS -43.5 ps, TNS -2894.6 ps
    closure ECO: clock net clknet_leaf_14_clk_tap_region_2_net at 85.5 ps, clkbuf_leaf_14_clk_tap_region_2_net BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    closure ECO: clock net clknet_leaf_61_u_tables\/u_gram\/column_clk at 99.2 ps, clkbuf_leaf_61_u_tables\/u_gram\/column_clk BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    closure ECO: hold round 1, 358 endpoints under 10.0 ps
    closure ECO: hold round 2, 203 endpoints under 10.0 ps
    closure ECO: hold round 3, 105 endpoints under 10.0 ps
    closure ECO: hold round 4, 48 endpoints under 10.0 ps
    closure ECO: hold round 5, 29 endpoints under 10.0 ps
    closure ECO: hold round 6, 1 endpoints under 10.0 ps
    closure ECO, edited (new nets without wires) (slow): setup WNS 0.5 ps, TNS 0.0 ps; hold WNS 32.6 ps, TNS 0.0 ps
    closure ECO, edited (new nets without wires) (fast): setup WNS 274.3 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    closure ECO: 744 hold buffers, 2 clock drivers resized
    kdet_eco: 1078 nets with other pins than before
    kdet_eco: wires of 47041 nets removed for the detailed route

No endpoint was refused for its setup slack. The two resized leaves are the
one behind the clock slew miss of kdet_top 13 (``column_clk`` leaf 61, 99.2
ps at SS) and one more over the 80 ps ceiling.

The ECO's route: 18,885 markers after the first pass, 0 at the end, at ten
threads (the base route ran at eight); the closure stage took 27.7 min in
all. A first closure run stopped after its clean route, because the final
stage exports no ``FILL_CELLS``; the script now refills with the route
stage's filler masters and writes the routed database before the fill.
Counted against the routed database: 744 cells added, 1 moved (a resized
leaf driver, wider than before), 2 resized, 0 removed; 48,123 nets with
other wires. On the flow's extraction after the ECO: setup +2.7 ps (SS),
hold +31.4 ps (SS) and -2.3 ps (FF) on one endpoint.

Sign-off
========

``signoff run signoff/kdet_top.toml -j 8 --only timing,clocks,electrical,ir
--out build/signoff/top14``::

    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed (VDD 1.47%, VSS 1.55%)
    OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.00229 ns (at least 0), u_merge/sram_address[12]$_SDFF_PP0_/QN to u_merge/g_sram[1].u_ring_sram/u_macro/addr_in[4]; 1 of 22819 endpoints miss
        fail hold/shift/FF: -0.00229 ns (at least 0), same path; 1 of 22821 endpoints miss
    PASS  corners      11 of 11 items passed
    OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 95.912 ps (at most 60), u_tables/u_gram/column[16][11]$_DFF_P_/CLK; 2 of 10803 pins over
        fail slew/shift/TT: the same

Worst setup at SS +2.7 ps, worst hold at SS +31.4 ps (``timing/func/SS``).
Sign-off's hold at FF equals the flow's own extraction after the ECO to
0.1 ps, where kdet_top 13 differed by 17.7 ps from the flow's global route
estimate. Port skew passes.

The hold miss is an SRAM address pin: the ECO's sixth round left it at the
10 ps target, and the full reroute then took 12 ps from its wire to the
macro's pin on M4. The clock slew is at the register whose leaf driver the
ECO made a BUFx16f, and it did not move (92.5 ps in kdet_top 13, 95.9 now):
the leaf's wire to that register is the cause.

Own checks
==========

``make -k flat-timing clock-tree`` with ``KDET_TOP_NETLIST`` and
``KDET_TOP_PARASITICS`` from ``build/signoff/top14``, on kdet_part 10's
sign-off netlist and extraction::

    func   FF  259.9  -7.0  setup-top 259.9  hold-boundary -7.0  hold-top -2.3  hold-inside 11.4
    shift  SS  868.9  -1.5  hold-boundary -1.5  hold-top 31.4  hold-inside 41.2
    FLAT_TIMING FAIL: worst setup 2.7 ps (func SS), worst hold -7.0 ps (func FF)
    CLOCK_TREE PASS: clk_core skew 196.9 ps, insertion 581.4 to 778.2 ps over 42703 registers (func_SS)
