===============================================
Run own 04: the own checks on kdet_top 15
===============================================

Inputs: kdet_top 15, sixth closure (sign-off's netlist and parasitics from
the release run of ``signoff/kdet_top.toml`` on the tree of commit
896a928) and kdet_part 10 (sign-off's netlist and parasitics from its run
on the partition GDS that ``make top-final`` had merged again), read by::

    make -k own-checks \
      KDET_TOP_NETLIST=build/signoff/kdet_top_release/layout/final.v \
      KDET_TOP_PARASITICS=build/signoff/kdet_top_release/parasitics \
      KDET_PART_NETLIST=build/signoff/kdet_part/layout/final.v \
      KDET_PART_PARASITICS=build/signoff/kdet_part/parasitics

at commit a88b208 (the scripts are those of own 03). All four checks pass;
``make`` ended with status 0 after 49 minutes, at the lowest priority
beside two sign-off runs.

Flat timing
===========

Slack in ps over all levels, the 952 crossing nets joined (none left split),
by class: paths within the top, inside a partition, and across a
partition's edge. Before: kdet_top 14 (own 03).

==========  ======================  ============  ===============
mode/corner  figure                  own 03        own 04
==========  ======================  ============  ===============
func SS      setup                   +2.7          +11.0
func SS      setup across an edge    +178.4        +180.7
func SS      hold, top only          n/a           +35.8
func SS      hold across an edge     +55.5         +57.3
func FF      hold, top only          -2.3          +10.3
func FF      hold inside             +15.4         +15.4
func FF      hold across an edge     +26.1         +26.2
shift FF     hold, top only          -2.3          +10.3
==========  ======================  ============  ===============

::

    FLAT_TIMING PASS: worst setup 11.0 ps (func SS), worst hold 10.3 ps (func FF)
    CLOCK_TREE PASS: clk_core skew 167.0 ps, insertion 597.1 to 764.2 ps over 42703 registers (func_SS); clk_smp skew 11.6 ps, insertion 180.8 to 192.4 ps over 292 registers (func_SS); clock-path slew limit: none set
    SCAN_SHIFT PASS: kdet_part: 4 chains of 2012 to 2012 flops shift; kdet_top: 24 chains of 292 to 2012 flops shift
    VT_SHARE PASS: kdet_part 0.81% (736 of 90754 cells), kdet_top 0.61% (295 of 48380 cells), limit 25.0%

The worst flat setup and hold are the top's own paths, at the same figures
as sign-off's (which times the partitions by their models): +11.0 ps and
+10.3 ps. Hold inside a partition reads +15.4 ps flat, the margin that the
partition kept for this. The clock tree's skew over all registers of all
levels fell from 181.7 ps (kdet_top 14) to 167.0 ps, with the two clock sinks
that the closure moved to a nearer leaf.
