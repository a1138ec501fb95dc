=====================================================
kdet_top 01 and 02: exceptions lost between stages
=====================================================

The top was synthesized with the views of the placed partition as a macro:
42,192 cells, 6,100 um2 of cells and 10,819 flops. Its floorplan then warned
six times while reading the SDC that the floorplan stage had written::

    [WARNING STA-0471] no valid objects specified for -from.
    [WARNING STA-0101] object '1000.0000' not found.

ORFS writes the constraints at the end of a stage with write_sdc, and the next
stage reads that file. write_sdc names the registers of the synchronizers as
``get_cells {u_sample_fifo/read_gray[0]$_SDFFE_PP0P_}``, where read_sdc takes
the brackets as a pattern and matches nothing. From the second stage on, the
Gray pointers and the reset handshake would have been timed as ordinary paths
between two unrelated clocks. Every stage now hands the project's own SDC on
(``flow/common/platform.tcl``, loaded by every stage), with
``::clock_tree_built`` set once the tree exists. The warnings are gone since.
Run 01 stopped in global placement for an unrelated reason: a hook script had
been renamed while it ran.

Run 02 placed the top. Setup at SS was +49.9 ps, but hold at the fast corner
read -9,273 ps::

    -9272.75 u_smp_reset_tree/root$_DFF_P_/D from test_mode
    -9270.76 u_smp_reset_sync/u_sync/sync_out$_DFF_P_/SE from scan_en

In the flow mode, test_mode and scan_en had an input delay on both clocks
with a multicycle of 10, so their paths into the sample domain were timed
from the core clock against a clock with no common period, where the hold
multicycle moved the check by nine core periods. They now have an input delay
on clk_core only, with the multicycle held to clk_core, and towards clk_smp a
bound of 2 ns and no hold relation. The worst hold then read -10.5 ps, at the
H staging SRAM's write data, as expected before hold repair.

The constraint checks on run 02 also found the reset synchronizers' first
stages unconstrained in func: a set_max_delay from a port with no input delay
is timed, but check_setup still counts the endpoint. The reset ports now have
an input delay of 0 in func, and the bound of one core period stays. The
scan outputs of the top report no timing path while the chains are
unstitched, and the check counts them apart with a note.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - hold WNS, fast corner, before repair
     - -9,273 ps
     - -10.6 ps
   * - check_setup findings, func
     - 18
     - 0
