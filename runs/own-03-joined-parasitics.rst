=====================================================
Run own 03: flat timing with the crossing nets joined
=====================================================

Inputs: kdet_top 14 (sign-off's netlist and parasitics from the partial
sign-off of kdet_top 14) and kdet_part 10 (sign-off's netlist and
parasitics), read by ``make -k flat-timing`` and ``scripts/clock_tree.sh``
at the commit that adds ``scripts/spef_crossing.py``.

Finding
=======

Flat timing (own 02 onwards) read hold across a partition's edge worse than
the top's sign-off did, and the difference grew to 60 ps on one path in
kdet_top 14: sign-off read ``u_part0/slot_release_slot[0]`` to
``u_port0/slot_release_slot[0]$_DFF_P_/D`` at +53.2 ps of hold at FF, flat
timing at -7.0 ps. The two reports of that path, in one OpenSTA session each:

======================================  ===============  ==================
                                         sign-off (model)  flat (own 02 way)
======================================  ===============  ==================
clock at the partition's clock pin       177.1 ps          173.1 ps
partition pin to the port register's D   275.8 ps          224.8 ps
load on the partition's output buffer    20.6 fF           0.1 fF
======================================  ===============  ==================

A net that crosses a partition's edge is two D_NETs, the top's wire up to
the partition's pin and the partition's from its port. Read apart
(``read_spef -path``), OpenSTA used only one of them: the partition's
output buffer saw its own 0.1 fF of wire and not the 20 fF and 24 ps of the
top's route to the port register. Flat timing therefore read every path out
of a partition too early (hold pessimistic, setup optimistic) and every
path into one without the partition's side. The script noted the effect
but counted it only.

OpenSTA keeps a hierarchical net's parasitics under its highest net (a first
version that named the joined net after the driver's side, the partition's
net for an output, was read and left all 348 outputs split), so
``scripts/spef_crossing.py`` writes, for each of the 952 nets across an
edge, one D_NET under the top's net name that holds both sides, the
partition's port and the top's pin of the instance joined into one node,
coupling grounded at the net's own node. ``scripts/flat_timing.tcl`` reads
it after the two SPEFs, and any net still split is now a miss of the check.
``scripts/test_spef_crossing.py`` (a CI step) checks the join on a small
case and that six bad inputs stop the script.

Figures
=======

Slack in ps on kdet_top 14 with kdet_part 10, before (own 02 way, from the
previous session's run of the same inputs) and after:

==========  ======================  ============  ===============
mode/corner  figure                  before        after
==========  ======================  ============  ===============
func SS      setup                   +2.7          +2.7
func SS      setup across an edge    +263.3        +178.4
func SS      hold across an edge     -1.5          +55.5
func SS      hold inside             +41.2         +39.7
func FF      hold, top only          -2.3          -2.3
func FF      hold across an edge     -7.0          +26.1
func FF      hold inside             +11.4         +15.4
shift FF     hold across an edge     -7.0          +26.1
==========  ======================  ============  ===============

::

    FLAT_TIMING FAIL: worst setup 2.7 ps (func SS), worst hold -2.3 ps (func FF); func FF: negative slack; shift FF: negative slack
    CLOCK_TREE PASS: clk_core skew 181.7 ps, insertion 596.6 to 778.2 ps over 42703 registers (func_SS); clk_smp skew 11.8 ps, insertion 180.6 to 192.4 ps over 292 registers (func_SS); clock-path slew limit: none set

Across partition edges, hold now passes at both corners; the one miss left
is the top's own (the ring SRAM address pin that sign-off also reads at
-2.3 ps), which the closure ECO of kdet_top 15 targets. The clock tree's
skew over all levels fell from 196.9 ps to 181.7 ps, since the partitions'
clock pins now see the top's wire as well.

Not run here: the fault check on flat timing (``flat_timing_hold``), which
runs inside sign-off's faults check.
