==========================================================
CI 01: checks on the partition after global placement
==========================================================

The CI target runs the partition from a clean build folder through global
placement, then the constraint checks in func, shift and flow and the
floorplan check. Its first run failed in the supply check::

    [WARNING PSM-0039] Unconnected instance u_matched_filter/g_lane\[1\].u_lane/u_mul_ir/_1566_/VDD at location (8.496um, 41.519um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

After global placement the cells are not on their rows yet, and many still
lie over the west stack of SRAMs, so their rails meet no follow-pin strap.
check_power_grid now runs with ``-floorplanning`` on a database that is not
legalized, which checks the straps, rails and vias of the grid but not the
cells, and the full check together with check_placement runs on the placed
database (``make check-part``, ``make check-top``). Whether every supply pin
is on its net is checked in both cases.

.. list-table::
   :header-rows: 1

   * - CI run
     - result
     - time, clean build folder, 8 threads
   * - 01
     - failed, PSM-0069 on VDD and VSS
     - 9 min 0 s
   * - 02
     - passed: func, shift and flow, 38 floorplan items
     - 8 min 49 s

Both runs synthesized afresh. Of the 8 min 49 s, synthesis took 3.0
minutes, the floorplan 1.2, global placement 3.5 (with the placement of the
IOs skipped, since every pin is placed in the floorplan), and the four checks
the remaining minute.
