==========================================================
kdet_top 09: scan chains in the order of the clock tree
==========================================================

Run kdet_top 08 had needed 13,287 hold buffers after the tree and still left
-77 ps on scan inputs. Its paths showed why. The top's tree is 700 to 800 ps
deep at the slow corner, because the top's registers are balanced against the
partitions' own insertion delay, and with the 5% derate any hop between two
registers whose clock paths part near the root loses 60 to 90 ps of hold,
whatever their latencies. A chain stitched by location makes thousands of
such hops wherever gated branches of the merge sit among ungated leaves.

We tried two orders on the tree of kdet_top 08, in a scratch session at the
slow corner only. The reorder removes the hold buffers that the old scan nets
carried, so the first row still has kdet_top 08's buffers and the others
have none on their scan paths:

=======================================  ==========  ============  ====================
order of each chain                      worst hold  hold TNS      failing scan inputs
=======================================  ==========  ============  ====================
by location, 13,287 buffers in place     -73.6 ps    -5,579 ps     not counted
bins of 20 ps of clock arrival           -67.0 ps    -25,550 ps    1,086
walk down the clock tree                 -67.7 ps    -420 ps       5
=======================================  ==========  ============  ====================

The worst path of the last row runs from ``scan_in[16]`` to the chain's first
register, which repair mends with a few buffers at the port.

Bins of latency fail because two registers of equal latency on different
branches still part high in the tree. The walk visits a leaf's registers in
columns, then the branches below each buffer or clock gate, latest mean
arrival first, so neighbours share their clock path to the leaf or close to
it. ``flow/common/scan_restitch.tcl`` does this after the tree is built and
before timing repair; each chain keeps its flip-flops and its ports.

Run kdet_top 09 then ran the top from synthesis on the views of kdet_part 06,
at eight threads. After the tree::

    scan_restitch: 16: 5255 flops; 17: 5250 flops; 18: 290 flops
    [INFO RSZ-0046] Found 2105 endpoints with hold violations.
        final |  0 | 3880 |  0 |  +0.4% |  15.002 |  0.000 | u_merge/u_side/g_record[140].record_info[0]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 3880 hold buffers.

Setup was repaired from -224.8 to +0.17 ps and hold from -115.6 to +15.0 ps,
in four minutes for the whole stage, where kdet_top 08 had spent 48 minutes
and ended 77 ps short. Global routing had no overflow (M2 20.2%, M4 19.5%,
M6 17.6%, 562 mm). Setup repair after it reached +0.02 ps. Hold repair then
chased the 15 ps margin on 1,009 endpoints at about 14 s a pass, with one
endpoint stuck at -20.0 ps (``u_merge/u_output/m_llr_tdata[20]``, whose D
input also carries the setup-critical path from ``m_llr_tready``). After 470
passes and 840 buffers it had not ended, and the run was stopped. The top's
hold margin is now 5 ps (run kdet_top 10).
