============================
Kilauea-DET build and checks
============================

Kilauea-DET is built by ``make`` from its own checkout and the installed
tools. Each level runs OpenROAD-flow-scripts (ORFS) in a folder of its own,
the partition ``kdet_part`` first and the top ``kdet_top`` on the
partition's views. Sign-off is the installed ``signoff`` command,
configured in ``signoff/`` for each level and revision, and a few short
scripts of the project's own cover what it does not measure.

Repository
==========

.. list-table::
   :header-rows: 1

   * - folder
     - content
   * - ``rtl/``
     - SystemVerilog: ``common/`` wrappers and package, ``part/`` the
       partition, ``top/`` the top, ``models/`` simulation models of the
       SRAM macros
   * - ``tb/``
     - testbench of ``kdet_top``, four-state and scan benches
   * - ``model/``
     - reference model and case generator
   * - ``tests/``
     - generated cases, fault patches for the own checks
   * - ``constraints/``
     - SDC of each level, modes ``func`` and ``shift``
   * - ``flow/``
     - ORFS configuration and hooks of each level, the ECO scripts and the
       hand-off rules
   * - ``eco/``
     - RTL patches of the ECO revision
   * - ``scripts/``
     - floorplan check, four-state simulation and the own sign-off scripts
   * - ``signoff/``
     - sign-off configurations, locked limits, pending list
   * - ``designs/``
     - each configuration's design description for sign-off (sources,
       clocks, resets, bench)
   * - ``doc/``
     - specification, interface, design review, integration notes and
       these notes
   * - ``runs/``
     - run table, run records and layout pictures

Build
=====

Each stage of the flow has a content stamp, so a stage runs again when the
content of its settings or scripts changes, and only then. ORFS itself runs
serially under every target. A stage writes its SDC beside its database
with no rule of its own, so under ``make -j2`` the top's final stage once
looked for SDC files that did not yet exist (run make 02). The tools'
threads are set by ``NUM_CORES`` (8), not by make's jobs.

The detailed router's result depends on its thread count. Two stages ran at
other counts when their layouts were signed off, and the Makefile pins
both, so that ``make`` repeats those layouts: the top's final stage at 10
(``TOP_FINAL_CORES``, kdet_top 15) and the partition's ECO at 6
(``ECO_PART_CORES``, ECO 03).

A level's final stage merges its GDS only when the GDS is missing or older
than the final DEF. ORFS's ``finish`` merges it again on every call, which
gave a signed-off partition GDS new bytes with the same layout, and the
top's ``levels`` check then found no run that had judged it.

``rtl/`` is release 1.0's RTL, the source of the routed databases that the
ECOs start from. ``make`` applies the patches in ``eco/`` to copies of it:
the half step alone for the ECO partition's synthesis (``build/eco/rtl``),
release 1.1's two top fixes (``build/r11/rtl``) and all three
(``build/r11_eco/rtl``). The shipped configurations read those copies.

``make signoff`` builds the partition and its views first. The partition's
sign-off then runs beside the top's build and release 1.1's ECO of it
(``make r11-top``), which find the partition up to date. The ECO revision
follows: the ECO partition, its views and sign-off, then release 1.1's top
on those views and its sign-off, since the ECO partition's route (28 GB)
does not fit beside a top's sign-off. The own checks run last on both
revisions, and also when a level failed. ``make
handoff`` writes the views of both revisions and both levels (see the
integration notes, Hand-off views). It builds each database it needs
unless a folder is given on the command line, which it then takes as it
stands.

Landing checks
==============

``bash .ci/run`` runs the model's own checks and compares the committed
cases with the model. It tests the flat-timing join of crossing nets on
small SPEFs (``scripts/test_spef_crossing.py``, bad inputs included) and
runs the four-state reset simulation on the RTL of both revisions of release
1.1. Sign-off runs ``--only lock,design,bench,coverage,mutants`` on
``kdet_part`` and ``kdet_top`` and ``--only lock,design,bench`` on the ECO
revision's two configurations. The partition's flow runs through global
placement with its checks (scan chains included), and ``signoff run
--early`` runs on the partition's placed database and on the top's
synthesized netlist (release 1.1's RTL), whose partition views come from
that placed database (``VIEWS_FROM=gp``). The script ends with a line ``N
passed, N failed``.

The partition's flow, the top's synthesis and the two early checks run as
one strand beside the two function runs, since neither reads the other's
files. The four-state step parses the RTL on one thread, because Yosys's
parallel parsing crashed about once in six runs (run CI 07).
