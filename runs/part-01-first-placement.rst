===========================================
kdet_part 01: first placement of the RTL
===========================================

The first synthesis of the partition's RTL gave 81,480 cells, 10,144 um2 of
cells and 3,090 um2 of SRAMs, so the outline was set to 103.68 x 245.43 um of
core for 52% (25,446 um2). By the time this run synthesized, the RTL had
changed to 70,748 cells and 8,716 um2, and the floorplan check failed as it
should::

    FAIL starting utilization: 11806.2 um2 of cells and macros over 25446.2 um2: 46.40%, planned 52 +- 1

Timing at the slow corner, after detailed placement, with OCV and the 30 ps
setup uncertainty, and clocks still ideal::

    setup (slow): WNS -87.7 ps, TNS -7139.1 ps
    failing endpoints by module (count, worst ps):
      u_post_detection/u_mul_first                           30    -87.7
      u_post_detection/u_mul_z                               29    -83.6
      u_richardson/u_turnaround                              60    -28.1
      u_richardson                                          388    -18.7
    threshold voltage: LVT 24.2%, RVT 45.9%, SLVT 30.0% of cells

The two worst paths start at ``u_post_detection/count[2]`` and run through an
operand select straight into the multipliers ``u_mul_first`` and ``u_mul_z``,
58 pins deep. In the RTL of the next run these paths no longer fail.

SLVT was 37.6% of the cells after synthesis and still 30% after placement,
where the specification allows 25%. ABC maps every path to the fastest cell
it has, critical or not. The floorplan stage now turns every SLVT cell into
its LVT twin first (``flow/common/vt_cap.tcl``), and the floorplan's timing
repair, whose moves include a threshold swap, brings SLVT back only where a
path needs it. The outline was derived again from the new synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - run 02
   * - starting utilization
     - 46.4%
     - 52.4%
   * - WNS / TNS at SS
     - -87.7 / -7139 ps
     - -5.4 / -19.8 ps
   * - SLVT share
     - 30.0%
     - 0.0%

Hold at the fast corner was -14.4 ps, which is expected before the clock tree
and its hold repair. Routing was not run.
