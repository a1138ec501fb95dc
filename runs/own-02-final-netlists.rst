=======================================================
own 02: the own checks on both levels' final layouts
=======================================================

``make -k own-checks`` ran on the netlists and parasitics that sign-off
exported from kdet_part 06 and kdet_top 10 (``build/signoff/*/layout/final.v``
and ``parasitics/SS.spef``, ``FF.spef``), at four threads, from commit
c64030f.

Scan shift through every chain, the partitions' sixteen shifted from the
top's ports, with the top's chains in tree order::

    kdet_top scan trace: 37211 of 37211 flops on 19 chains
    SCAN_SHIFT PASS: kdet_part: 4 chains of 1651 to 1651 flops shift; kdet_top: 19 chains of 290 to 5255 flops shift

SLVT share::

    VT_SHARE PASS: kdet_part 0.71% (557 of 78737 cells), kdet_top 0.63% (305 of 48244 cells), limit 25.0%

Flat timing links the four partitions' netlists into the top's and reads each
copy's parasitics with ``read_spef -path``, one OpenSTA session a mode and
corner. Slack in ps, split by where a path starts and ends:

======  ======  ======  ==============  ===============  =================
mode    corner  setup   hold, top only  hold, inside     hold, across an
                                        a partition      edge
======  ======  ======  ==============  ===============  =================
func    SS      -49.5   -23.2           +10.2            -57.3
func    FF      +213.6  -13.3           +4.4             -49.5
shift   SS      +865.0  -80.3           +10.2            -57.3
shift   FF      +932.7  -65.4           +4.4             -49.5
======  ======  ======  ==============  ===============  =================

::

    FLAT_TIMING FAIL: worst setup -49.5 ps (func SS), worst hold -80.3 ps (shift SS)

The top-only figures agree with sign-off's for the top within 0.5 ps. Hold
across a partition's edge, which neither level's sign-off sees, misses by up
to 57 ps, and the clock tree measurement below shows why. Inside the
partitions hold is +4.4 ps at FF, as at the partition's own sign-off
(+4.3 ps).

The clock tree over all registers of all levels, late arrival in ps::

    func_SS  clk_core registers  36921 registers  insertion  612.4  686.4  867.2  skew  254.7
    func_SS  clk_core top        10505 registers  insertion  700.6  764.8  867.2  skew  166.6
    func_SS  clk_core u_part0     6604 registers  insertion  635.8  666.9  693.6  skew   57.8
    func_SS  clk_core u_part2     6604 registers  insertion  612.4  643.5  670.2  skew   57.8
    func_SS  clk_smp  registers    290 registers  insertion  170.5  177.2  181.7  skew   11.2
    CLOCK_TREE PASS: clk_core skew 254.7 ps, insertion 612.4 to 867.2 ps over 36921 registers (func_SS); ...

The top's own registers arrive about 100 ps after the partitions' on the mean
(765 against 644 to 667 ps), and ``u_part2`` and ``u_part3`` 24 ps before
``u_part0`` and ``u_part1``. The tree builder's log shows a macro tree of 219 sinks for ``clk_core``,
clustered across up to 467 um, beside 3,641 register sinks, and the
register branches carry chains of up to 15 delay buffers. The check passes
because the SDC sets no clock-path slew limit and the script judges only
that limit; sign-off's clocks check, which holds the slew to 60 ps at TT,
fails on the top. These misses stand in ``signoff/pending`` as
``flat_timing`` and the top's slack and clock rows.
