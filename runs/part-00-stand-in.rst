===================================================
kdet_part 00: flow scripts on a stand-in netlist
===================================================

Before the partition's RTL had a body, we ran the flow scripts on a stand-in
netlist of our own (about 39,000 cells with the real port list, the five SRAM
wrappers and one clock gate). It was never committed. Two faults of the
scripts showed up, and both were fixed before the first real run.

The detailed placer stopped at the first try::

    [WARNING DPL-0004] Placed in rows check failed (751).
    [ERROR DPL-0033] detailed placement checks failed.

Every failing cell was a tap cell at the start of a row segment east of the
west stack, inside the half-density strips that keep room for hold buffers in
front of the SRAM pins. The detailed placer takes any placement blockage as
hard, the partial ones included, so it saw the taps off their rows and would
have barred the hold buffers as well. Global placement does honour the
density of such a strip: after it, the strips held 10 to 24% of cells against
58 to 68% just beside them. So the strips stay partial during global placement
and turn soft right after it (``flow/common/post_global_place.tcl``). The
stand-in then placed with no violation.

The power grid dropped the vias of the outermost rails::

    [WARNING PDN-0195] Removing 1506 via(s) between M1 and M2 at (44.9280 um, 0.0010 um) for VSS

The core began at the die's edge, so the bottom rail lay half outside the
die. The core now sits 1.08 um inside the die on every side, which also keeps
the M5 straps clear of the pins on the north edge.

.. list-table::
   :header-rows: 1

   * - stand-in run
     - detailed placement
     - PDN-0195 warnings
   * - before
     - failed, 751 cells off rows
     - 7 rails
   * - after
     - legal
     - 0

Not checked here: timing, which meant nothing on this netlist.
