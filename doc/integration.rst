=============================
Kilauea-DET integration notes
=============================

Kilauea-DET goes into the chip as one hard block, ``kdet_top``, of 461.808 x
288.63 um on ASAP7. It holds its own logic and four copies of the hardened
partition ``kdet_part`` (``u_part0`` to ``u_part3``, west to east), and runs
on a 1.0 GHz core clock and a 491.52 MHz sample clock. Two revisions ship,
the base and the ECO. The ECO is made on the base database with its
placement and clock tree frozen, so both revisions have the same pins,
outline, power grid and bump sites. Release 1.1, described in Changes at
release 1.1, is release 1.0 with two functional fixes of the top, made as an
ECO of its routed top in both revisions. These notes give what the chip's top
level needs to place, connect, time and power the block. What the ports
carry is in the Kilauea-DET interface, and the design behind it in the
Kilauea-DET specification.

Hand-off views
==============

``make handoff`` writes the views of both revisions and both levels into
``build/handoff/REVISION/LEVEL/``, with ``REVISION`` base or eco and
``LEVEL`` kdet_part or kdet_top. The corners are the kit's libraries: slow
is SS at 0.63 V and 100 C, typical TT at 0.70 V and 25 C, fast FF at 0.77 V
and 0 C.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``LEVEL.gds``
     - the flow's final GDS, which for the top contains the partition's
       layout
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef``, every layer in use blocked over the core
   * - netlist
     - ``LEVEL.v``
     - the flow's final netlist, in which the top has ``kdet_part`` and the
       SRAMs as cells
   * - timing model
     - ``LEVEL_CORNER.lib``
     - ``write_timing_model``, one OpenROAD session a corner with only that
       corner's Liberty loaded
   * - clock insertion
     - ``LEVEL_CORNER.latency``
     - the same session
   * - parasitics
     - ``LEVEL_CORNER.spef``
     - the flow's extraction of the routed level
   * - constraints
     - ``LEVEL_MODE.sdc``
     - ``write_sdc`` after the project's SDC was read in mode ``func`` or
       ``shift`` on the routed level

The partition's model is written in the views mode of its SDC, which times
``func`` but leaves ``scan_en`` and ``test_mode`` free as ordinary inputs,
with no driving cell on the clock pin. We hand off a model of ``kdet_top`` as
well, because the chip times the block as one cell at each corner. It is
written on the partition's models of the same revision, in the flow mode of
the top's SDC, which like the partition's views mode times ``func`` and leaves
the test controls free, so one model serves both modes. The top's SDC drives
every input through a buffer, its clock pins too, and ``write_timing_model``
would add that buffer to every arc, so the clock pins are read without it.

A model carries one clock-to-output arc a registered output, taken from
the latest arrival (OpenSTA's ``write_timing_model`` keeps the maximum). A
hold check on the model therefore reads a path out of the block up to the
spread between the earliest and the latest arrival late. On kdet_part 10,
``make part-output-spread`` measured that spread over the 93 registered
outputs at 8.8 ps on the mean and 12.0 ps at most at FF (``scan_out[0]``),
17.1 and 21.6 ps at SS. Hold across the partition's edge in flat timing of
both netlists, which reads the real arrivals, passes on kdet_top 15's sixth
closure with kdet_part 10 (own 04, and own 05 on the released layouts:
+26.2 ps at FF, +57.3 ps at SS).

The models' clock tree arcs do not give the insertion delay, so each corner
also has a latency file, in ps from the clock pin. The partition's has one
line: mean, minimum, maximum and count over its flip-flops. The top's has a
line ``CLOCK registers`` with the same four figures over the top's own
flip-flops, and a line for each partition's clock pin with its arrival. A
partition's flip-flops are clocked at that arrival plus the partition's own
mean.

The kit has one set of extraction rules for every corner (its OpenRCX rules
carry a single model), so the flow's one extraction of each level is handed
off under the three corners' names, and the three files of a level are the
same. In the SDC files the port delays refer to a register clock pin of the
routed layout (``-reference_pin``), the register nearest the mean clock
arrival, and the exceptions name the final netlist's instances.

.. list-table:: Source of each revision's views
   :header-rows: 1

   * - revision
     - level
     - database
   * - base
     - ``kdet_part``
     - the flow's routed partition (``make part-final``), the same layout as
       release 1.0's
   * - base
     - ``kdet_top``
     - release 1.1's top (``make r11-top``): release 1.0's routed top with
       the functional ECO of run ECO 04
   * - eco
     - ``kdet_part``
     - the ECO partition (``make eco-part``), the same layout as release
       1.0's
   * - eco
     - ``kdet_top``
     - release 1.1's top timed on the ECO partition's views and with its GDS
       (``make r11-eco-top``), with no cell, wire or pin of its own changed

Changes at release 1.1
======================

The ports, pins, outline, power grid, bump sites, partition layouts and
every place and clock of release 1.0's top are unchanged. Two fixes change
what the top does:

* A tone that the dispatcher popped before a sample reset and commits after
  it, for lack of a staging credit, joins the round of the stream before the
  reset, and the fresh stream starts a new round (interface, What each reset
  does).
* A configuration packet holds its slot's dispatch from the cycle after the
  port takes it, and the port takes no further beat until it is written, so
  a tone sent after the port took the packet gets that configuration
  (interface, Slots and table rewrites).

Both are one functional ECO of release 1.0's routed top (run ECO 04): 28
cells added, 3 of them registers on existing clock leaves and scan chains,
none moved, and 83 nets routed again. The top's own chains grow by three
flip-flops and stay within a partition's length. The views that change are
the top's netlist, GDS, extraction, timing models and SDC of both revisions;
the partitions' views are those of release 1.0.

Pins
====

The north edge carries the three buses, west to east samples, channel
estimates and LLRs, each from bit 0 in the west and with its handshake after
its data. This order is frozen. The pins are on M5, 0.024 x 0.192 um, 0.96
um apart, with each bus centred on its third of the edge and every centre at
y = 288.534 um. The west edge carries the clocks, resets, test controls and
scan on M4, 0.192 x 0.024 um, 0.48 um apart from the top down, beside the
strip of top logic, with every centre at x = 0.096 um. The positions below
are those of kdet_top 12. There are 285 signal pins and no supply pins.

.. list-table::
   :header-rows: 1

   * - group
     - pins, in order
     - edge, layer
     - first pin (um)
     - last pin (um)
   * - samples
     - ``s_smp_tdata[0..63]``, ``s_smp_tuser[0..12]``, ``s_smp_tlast``,
       ``s_smp_tvalid``, ``s_smp_tready``
     - north, M5
     - x = 38.556
     - x = 114.396
   * - channel estimates
     - ``s_chest_tdata[0..63]``, ``s_chest_tlast``, ``s_chest_tvalid``,
       ``s_chest_tready``
     - north, M5
     - x = 198.732
     - x = 262.092
   * - LLRs
     - ``m_llr_tdata[0..63]``, ``m_llr_tuser[0..16]``, ``m_llr_tlast``,
       ``m_llr_tvalid``, ``m_llr_tready``
     - north, M5
     - x = 344.508
     - x = 424.188
   * - clocks, resets, test
     - ``clk_core``, ``clk_smp``, ``rst_core_n``, ``rst_smp_n``,
       ``test_mode``, ``scan_en``
     - west, M4
     - y = 284.652
     - y = 282.252
   * - scan
     - ``scan_in[0..23]``, ``scan_out[0..23]``
     - west, M4
     - y = 281.772
     - y = 259.212

The partitions' pins are all inside the block, on each partition's north
edge in M5, facing the top's strip.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty, setup / hold
     - insertion at SS
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - 30 / 8 ps
     - 677 to 699 ps, means of the register groups (kdet_top 12, estimate)
   * - ``clk_smp``
     - 491.52 MHz
     - 100 MHz
     - 60 / 8 ps
     - 190 to 197 ps at its port registers (kdet_top 11, estimate)

The two clocks are asynchronous, and the only crossing is the sample FIFO
inside the block. ``clk_core`` runs from its pin along a trunk to a root above
the middle of the partition row, and from there to one tap beside each
partition's clock pin and to taps for the top's own register groups. The
taps are delayed until every group, a partition's flip-flops included,
meets the same mean arrival at SS. The figure in the table is from the tree
step of kdet_top 12 with placement parasitics and the partition's views, so
it is an estimate until the final top's latency files replace it.

A partition adds its own insertion behind its clock pin, measured on kdet_part
09's routed database over its 8,048 flip-flops:

.. list-table::
   :header-rows: 1

   * - corner
     - mean
     - minimum
     - maximum
   * - slow
     - 343.8 ps
     - 291.9 ps
     - 383.0 ps
   * - typical
     - 260.3 ps
     - 221.9 ps
     - 286.7 ps
   * - fast
     - 212.8 ps
     - 182.2 ps
     - 234.5 ps

Every input, the clock pins included, is timed as driven by a
``BUFx4_ASAP7_75t_R``, and every output with a load of 5 fF. Sign-off holds
the slew at every clock pin inside the block to 60 ps at TT.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - active
     - domain
     - minimum length
     - first transfer after release
   * - ``rst_core_n``
     - low
     - ``clk_core``, the partitions included
     - 32 ``clk_core`` cycles
     - ``s_chest_tready`` at ``clk_core`` edge 13, ``s_smp_tready`` at
       ``clk_smp`` edge 5 to 8
   * - ``rst_smp_n``
     - low
     - ``clk_smp``
     - 24 ``clk_smp`` cycles
     - ``s_smp_tready`` at ``clk_smp`` edge 7

Both resets may be asserted and released asynchronously. Each passes a
two-stage synchronizer in its own domain and a pipelined reset tree, so the
release reaches the logic a few cycles after the pin. Both clocks must run
during either reset, because the FIFO's reset handshake needs edges of
both. At power-up both are asserted together, and either may be asserted
alone later. Edges are counted from the first rising edge after the pin
rises, as in the Resets section of the Kilauea-DET interface, which also
gives what each reset clears. With ``test_mode`` at 1 each reset bypasses
its synchronizer, so in ``shift`` the tester drives it as an ordinary input
of its own clock.

Scan
====

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flip-flops
     - length
     - run
   * - 0 to 15
     - ``scan_in[c]`` to ``scan_out[c]``
     - ``clk_core``
     - chain ``c mod 4`` of partition ``c div 4``
     - 2,012 each
     - kdet_part 09
   * - 16 to 22
     - ``scan_in[c]`` to ``scan_out[c]``
     - ``clk_core``
     - the top's, west to east
     - 1,500 to 1,506
     - kdet_top 13
   * - 23
     - ``scan_in[23]`` to ``scan_out[23]``
     - ``clk_smp``
     - the top's sample domain
     - 292
     - kdet_top 13

In ``shift`` both ``scan_en`` and ``test_mode`` are held at 1 for the whole
pattern and both clocks run at 10 ns. The partitions' chains set the shift
time, 2,012 cycles or 20.1 us a pattern load, and the top's chains are held
by the floorplan check to no more than a partition's. The kit's scan
flip-flop has only an inverted output, so every stage of a chain inverts,
and the pattern tool must count that. Every flip-flop is on the rising edge
and no chain leaves its clock domain, so there are no lockup latches. Each
``scan_in`` and ``scan_out`` has a buffer beside its pin. In ``func``
``scan_en`` and ``test_mode`` must be held at 0.

Power
=====

The block has one supply domain, ``VDD`` and ``VSS``. Its power enters at
the bump sites on the top's M9 straps. ``kdet_top`` has no supply pins, so
its abstract has none either. The partitions' supply pins are their M6
straps, which the top's M7 straps cross.

.. list-table::
   :header-rows: 1

   * - layer
     - ``kdet_part``
     - ``kdet_top``
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - 0.12 um every 5.4 um, over the cells and across the SRAMs' M4 bars
     - the same over the strip, and every 2.16 um across the SRAMs
   * - M6
     - 0.288 um every 5.4 um, the supply pins
     - the same over the strip and the SRAMs
   * - M7
     -
     - 0.544 um every 5.4 um, over the whole die
   * - M8
     -
     - 1.6 um every 20 um
   * - M9
     -
     - 1.6 um every 40 um, carrying the bump sites

Bumps of 16 um sit on the M9 straps in rows 20 um apart, ``VDD`` and
``VSS`` in turn, so each rail has its bumps on a 40 x 40 um array. The
straps of the two rails stand in pairs 2 um apart, one pair every 40 um.
``make bumps`` writes the sites from the top's grid into
``signoff/kdet_top.bumps.toml``, which gives every bump's position, and
sign-off's drop analysis feeds each bump there as five points 4 um apart on
the strap's centre line.

.. list-table::
   :header-rows: 1

   * - rail
     - M9 strap centres (um)
   * - ``VDD``
     - x = 13.08 + 40 k, k = 0 to 11
   * - ``VSS``
     - x = 11.08 + 40 k, k = 0 to 11

IR drop
-------

The static drop is limited to 2.5% a rail for the block, from the bump sites
down. Drop above the bumps is the chip's. Since the drops of the two levels
add, the limit is split into 0.75% inside a partition, from its M6 pins to its
cells, and 1.75% at the top, from the bumps to the top's cells and the
partitions' pins. The drop is analysed at the typical corner with the
testbench workload's activity, and with 2 mW for each SRAM at 1 GHz, 4 mW for
a 256x128, so its figures are estimates. The top counts each partition at
the power of the partition's own run.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - latest figure
     - run
   * - ``kdet_part``
     - 0.75%
     - 0.59% on ``VDD``
     - kdet_part 09
   * - ``kdet_top``
     - 1.75%
     - ``VDD`` 1.60% and ``VSS`` 1.56%
     - kdet_top 13

Port budgets
============

A port's budget is the input or output delay that the block leaves to the
chip, counted from the mean clock arrival at the block's own port registers.
The chip should therefore clock the registers that meet these ports at about
that mean (see Clocks), or take the difference out of its share. The
minimum delay outside is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``s_smp_*``
     - ``clk_smp``
     - 900 ps of 2,034.5 ps
     - 2 ns of 10 ns
   * - ``s_chest_*``
     - ``clk_core``
     - 400 ps of 1,000 ps
     - 2 ns of 10 ns
   * - ``m_llr_*``
     - ``clk_core``
     - 450 ps of 1,000 ps
     - 2 ns of 10 ns
   * - ``scan_in[0..22]``, ``scan_out[0..22]``
     - ``clk_core``
     - 200 ps
     - 2 ns of 10 ns
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``clk_smp``
     - 406.9 ps
     - 2 ns of 10 ns
   * - ``rst_core_n``, ``rst_smp_n``
     - own clock
     - asynchronous, 1 ns inside the block to the synchronizer
     - 2 ns of 10 ns
   * - ``test_mode``, ``scan_en``
     -
     - held at 0
     - held at 1

Inside the block each partition pin is registered on both sides, and the
wire between the two registers is shared, with 500 ps on either side (2 ns in
``shift``), and the partition met these budgets at its sign-off in kdet_part
09. Sign-off also
holds the skew between the port registers of each bus at the top to 50 ps,
which the top met at 25.7 ps in kdet_top 13.

What rests on the typical SRAM views
====================================

The kit gives its SRAMs and register files (``fakeram_256x64``,
``fakeram_256x128``, ``fakeregfile_64x64``, ``fakeregfile_128x64``) one
Liberty view, at TT (0.70 V, 25 C), and an abstract with no layout. The
slow and fast models and sign-off use that view at every corner with twice
the derate (0.90 early, 1.10 late). This has four consequences:

* The slack of every path to or from an SRAM pin is an estimate at every
  corner, and so is every setup or hold figure that such a path sets.
* The buses meet flip-flops at the pins of both levels, and the latency
  files count only flip-flops, so the models' port arcs and the insertion
  figures do not depend on the SRAM views.
* The GDS holds the SRAMs as empty cells, so the chip's DRC and LVS cannot
  check inside them.
* Sign-off times the top on the partition's models. Flat timing over all
  levels on the final layouts (own 04: kdet_top 15's sixth closure with
  kdet_part 10; own 05: the released layouts, the same figures; own 06:
  release 1.1 in both revisions, the same figures) gives the same worst
  setup and hold as sign-off, +11.0 ps
  and +10.3 ps, both on the top's own paths, and +15.4 ps of hold inside
  the partitions; paths through the SRAMs remain estimates there too.

Open items
==========

Release 1.0 is signed off: ``signoff run --release`` gives ``SIGNOFF
PASS`` on both levels in both revisions (run release 01, with the project's
tree at commit 1a1d0b8), on the layouts that ``make`` built from a clean
clone (run make 02). Release 1.1 is signed off in the same way (run
release 03, tree at commit f460c1e), on the layouts that ``make`` built in
the project's build folder (run R11 01). The list gives
what is still open; the project's pending list keeps each sign-off miss with
its figure.

* The SINR of the gain passes leaves out the noise that the Richardson steps
  carry over from other users, so the LLRs of strongly coupled users at two
  or more iterations are too large, though their signs are right.
* ``make signoff`` and ``make handoff`` have not run over release 1.1 from
  a clean checkout in one piece; its hand-off views come from ``make
  handoff`` on the build folder of run R11 01 (run release 03).
* Sign-off's RTL comparison rests on 20,000 random cycles, not on a proof,
  for 5 of the partition's 24,931 compare points (7 in the ECO revision)
  and 2 of the top's 33,619.
