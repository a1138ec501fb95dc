====================================
R11 01: sign-off of release 1.1
====================================

Every shipped configuration of release 1.1 was built by ``make`` in this
repository's build folder and judged by ``signoff run --record`` with the
tree at commits 924503a (``kdet_part``), 46b2048 (``kdet_part_eco``) and
4002692 (both tops), which differ only in ``flow/eco/r11_eco.tcl``. The partition and the ECO partition are the layouts
of release 1.0, built again from synthesis (``make part-views``, ``make
eco-part``) with the same recorded figures. Their runs now include the new
bench cases, since the top's testbench is where the partition is tested.
The tops are run ECO 04's ECO of release 1.0's routed top (``make r11-top``)
and that top on the ECO partition's views (``make r11-eco-top``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS, hold FF
     - notes
   * - ``kdet_part``
     - SIGNOFF PASS, 28 checks
     - +14.6 ps, +15.4 ps
     - mutants 96.7% of all, 100% of control (26 set aside by sign-off's
       rule and redrawn); coverage lines 100%, branches 99.4%; 43.2 mW;
       IR 0.59%
   * - ``kdet_part_eco``
     - SIGNOFF PASS, 29 checks
     - +15.6 ps, +16.8 ps
     - 12 cells added, 0 moved against the base partition; mutants 96.7%
       and 100%
   * - ``kdet_top``
     - SIGNOFF PASS, 31 checks
     - +11.0 ps, +10.3 ps
     - 28 cells added, 0 moved, ``[frozen]`` placement, clock tree, ports,
       pins and outline held (three new clock sinks allowed by name);
       equivalence with the patched RTL's synthesis; planted faults 5 of 5;
       mutants 100% of all, 90% of control (survivors 94, 98); 209.9 mW;
       IR 1.60%; figures written to ``runs/signoff.csv``
   * - ``kdet_top_eco``
     - SIGNOFF PASS, 31 checks
     - +11.0 ps, +10.3 ps
     - 28 cells added, 0 moved; ``[frozen]`` and equivalence pass; planted
       faults 5 of 5; mutants 100% of all, 85% of control (survivors 94,
       98 and 107); 209.9 mW; IR 1.60%; figures written to
       ``runs/signoff.csv``

Survivor 107 of ``kdet_top_eco``'s draw holds the SINR divider's
``count != 0`` at 1 in the quotient's register, so the quotient goes on
shifting once the division has ended. By the RTL of the post-detection
unit this is not visible: the divider's result is read only in the cycle
that ``finished`` is high, into ``first_a``, whose product is written to the
gain store only from ``kk_valid``, two cycles after ``finished``; the next
``start`` loads the quotient again. Survivors 94 and 98 are the ones of
``kdet_top``'s draw.

The first run of ``kdet_part`` was started beside the
builds and lost one routing tile to the kernel's out-of-memory killer
(``openroad exited with -9``); it was stopped, and the run above is a whole
run of its own. The first runs of ``kdet_top`` found the two faults of ECO 04
that its record gives (a cell and a net of one name; slew on
``smp_first``'s long net) and were stopped there.

Not run: ``signoff run --release`` on release 1.1, ``make handoff`` of its
views, the own checks (flat timing, clock tree, scan shift, SLVT share) on
its netlists outside the planted faults, and ``make signoff`` from a clean
checkout in one piece.
