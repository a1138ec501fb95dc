=========================================
Run release 01: the release runs of 1.0
=========================================

Inputs: the layouts that run make 02 built by ``make`` from a clean clone
(kdet_part 10's figures for the partition, kdet_top 15's sixth closure for
the top, ECO 03 for the ECO partition and ``make eco-top`` for the ECO top;
``runs/make-02-clean-signoff.rst``), with the project's tree at commit
1a1d0b8 and the build folder of that clone. The ECO partition's RTL copy and
its synthesis were made first by ``make eco-synth`` (make 02 had built the
ECO layout, which needs neither). The four runs::

    signoff run signoff/kdet_part.toml -j 4 --release --out build/signoff/kdet_part_release
    signoff run signoff/kdet_part_eco.toml -j 4 --release
    signoff run signoff/kdet_top.toml -j 6 --release
    signoff run signoff/kdet_top_eco.toml -j 8 --release

The base partition's run went to a folder of its own, so that make 02's
signed-off run of the partition, which the base top's ``levels`` and
``power`` read, stayed in place while the top's run went on. The ECO top
started once the ECO partition's run had passed, since its ``levels`` and
``power`` read that run.

Verdicts
========

::

    SIGNOFF PASS kdet_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kdet_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kdet_top: 31 passed; not applicable: frozen, antenna, rebuilt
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
clock skew (ps)     86.0       86.1           155.5     155.5
port skew (ps)      18.5       17.6           25.8      25.8
clock slew (ps)     22.3       23.8           48.4      48.4
synthesis cells     75,096     75,136         42,340    42,340
placed cells        90,754     90,766         48,380    48,380
wire (um)           330,508    330,613        456,595   456,595
DRC violations      0          0              0         0
mutants killed      93.3%      93.3%          93.3%     93.3%
==================  =========  =============  ========  ============

The ECO partition's frozen figures: 12 cells added, 0 removed, resized or
moved (goal ``eco_cells_added_moved`` at most 200 passes), 37,233 nets
counted as rerouted (the ECO routes every signal net again on its guides).
The ECO top's: 0 cells added, removed, resized or moved and 0 nets
rerouted (goal at most 200 passes); its power is 0.01 mW above the base
top's: the ECO partitions' 43.201 mW against 43.199 mW each.

What the checks left out
========================

Read from the runs' notes:

- ``rtl`` compares the final netlist with the RTL by proof, and over 20,000
  random cycles where the proof is incomplete: 5 of 24,931 compare points of
  the base partition, 7 of 24,931 of the ECO partition (multiplier high bits
  and Richardson sums) and 2 of 33,610 of the top rest on random cycles.
  ``equiv``, final netlist against the synthesized one (for the ECO
  revision, the synthesis of the patched RTL), gave no such note. Both
  compare with ``scan_en`` and ``test_mode`` at 0.
- The SRAMs are black boxes with typical views only; their power is what
  Liberty states, so power and IR drop are estimates.
- DRC ran on a sample of windows (273 of the top's 1,363); markers in the 19
  rules that stock blocks break too are not judged.
- LVS traces the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck and no device was extracted.

Time
====

The base partition's run took 47 minutes and the ECO partition's 49, side
by side with the base top's, which took 1 hour 36 minutes (its planted
faults 27 minutes). The ECO top's, started once the ECO partition's had
passed, took 1 hour 15 minutes beside the own checks (own 05) and CI 17.

Own checks on the released layouts (own 05)
===========================================

In a clean clone of commit 1a1d0b8 with a build folder of its own, so that
its products stayed apart from the folders that the release runs' planted
faults use::

    make -k own-checks \
      KDET_TOP_NETLIST=<make 02>/build/signoff/kdet_top/layout/final.v \
      KDET_TOP_PARASITICS=<make 02>/build/signoff/kdet_top/parasitics \
      KDET_PART_NETLIST=<make 02>/build/signoff/kdet_part_release/layout/final.v \
      KDET_PART_PARASITICS=<make 02>/build/signoff/kdet_part_release/parasitics \
      KDET_PART_FLOW_SPEF=<make 02>/build/flow/part/results/asap7/kdet_part/base/6_final.spef \
      KDET_TOP_FLOW_SPEF=<make 02>/build/flow/top/results/asap7/kdet_top/base/6_final.spef

at the lowest priority beside the release runs; ``make`` ended with status 0
after 24 minutes::

    SCAN_SHIFT PASS: kdet_part: 4 chains of 2012 to 2012 flops shift; kdet_top: 24 chains of 292 to 2012 flops shift
    FLAT_TIMING PASS: worst setup 11.0 ps (func SS), worst hold 10.3 ps (func FF)
    CLOCK_TREE PASS: clk_core skew 167.0 ps, insertion 597.1 to 764.2 ps over 42703 registers (func_SS); clk_smp skew 11.6 ps, insertion 180.8 to 192.4 ps over 292 registers (func_SS); clock-path slew limit: none set
    VT_SHARE PASS: kdet_part 0.81% (736 of 90754 cells), kdet_top 0.61% (295 of 48380 cells), limit 25.0%

Flat slack in ps by class, 952 crossing nets joined, none left split:

===========  =========  ============  ============  ========  ===========  ===========
mode/corner  setup top  setup inside  setup across  hold top  hold inside  hold across
===========  =========  ============  ============  ========  ===========  ===========
func SS      11.0       16.7          180.7         35.8      39.7         57.3
func FF      254.8      420.8         420.5         10.3      15.4         26.2
===========  =========  ============  ============  ========  ===========  ===========

Every figure is the same as own 04's on kdet_top 15 and kdet_part 10.

Hand-off views
==============

``make handoff`` in make 02's clone, with the four released databases on
the command line (so that make took them as they stood), wrote every view
of both revisions and both levels in 15 minutes, one OpenROAD session a
corner. The base partition's Liberty at all three corners and its LEF are
the same files as those the flow wrote for the top, and the ECO partition's
Liberty the same as ``make eco-part-views`` wrote (``cmp``). Insertion at
the partition's clock pin: 343.8 ps at SS (291.9 to 383.0 over 8,048
registers); at the top's partition pins 310.0 to 339.8 ps.
