=========================================================
kdet_part 02: outline from synthesis, SLVT on demand
=========================================================

The core of 98.064 x 231.39 um (22,691 um2) was set at 52% for the 8,716
um2 of cells that the RTL of run 01 gave. The RTL of this run synthesized to
71,445 cells, 8,803 um2 of cells, 3,090 um2 of SRAMs and 6,667 flops, which
puts the starting utilization at 52.4%, within the point that the floorplan
check allows.

The floorplan stage turned 26,047 SLVT cells into LVT, and its timing repair
then needed a single resize::

    vt_cap: 26047 SLVT cells now LVT
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT

After detailed placement, at the slow corner with OCV and uncertainty::

    setup (slow): WNS -5.4 ps, TNS -19.8 ps
    hold (fast): WNS -12.4 ps, TNS -704.2 ps
    failing endpoints by module (count, worst ps):
      u_richardson/u_turnaround/u_mul_dr_re                   5     -5.4
      u_richardson/u_turnaround/u_mul_dr_im                   1     -1.1
    cells 72922, cell area 9218.2 um2, macros 3089.9 um2, core 22691.0 um2, utilization 54.2%
    threshold voltage: LVT 54.1%, RVT 45.9%, SLVT 0.0% of cells

Global placement ended at an overflow of 0.0997 with a weighted congestion of
1.04. The constraint checks then found the new buffers without supplies::

    FAIL supply pins: 5255 not on a supply net, first place8325/VDD place8325/VSS ...

Placement adds port buffers and repair buffers after the power grid has made
its global connections, and check_power_grid does not see a pin that is on no
net at all. ``global_connect`` now runs after global and after detailed
placement, and the check counts every supply pin of every instance. On the
same database with ``global_connect`` applied, all checks passed.

Each check was also run once on a bad input, and each failed:

.. list-table::
   :header-rows: 1

   * - input
     - check
     - result
   * - G table turned to MY
     - check_floorplan
     - 3 failed (keep-out, halo, north-east place)
   * - database missing
     - check_floorplan
     - 1 failed, exit 1
   * - SDC with ``smp_credits`` for ``smp_credit``
     - constraints, func
     - 3 failed (two STA-0366, one unconstrained endpoint)
   * - VDD of the G table disconnected
     - constraints, func
     - supply pins failed

check_power_grid alone passed the last one, so it is not enough on its own.
