====================================================
Bench 05: configuration taken before it is written
====================================================

A tone is detected with its slot's tables and configuration as they stood
when the dispatcher sent it, and a configuration packet is written only once
its slot's in-flight count has drained to zero (interface, Slots and table
rewrites). Once ``s_chest_tready`` has taken a configuration packet, every
tone of that slot whose beats are sent later must therefore be detected with
that configuration or a later one.

Release 1.0 breaks this when the port takes a second packet while the first
still waits for its slot to drain. The second slot's dispatch is not held, so
its tones leave with the configuration that the packet replaces, with every
user's LLRs wrong and no flag. Two packets of one slot taken back to back
also leave one cycle between the first one's write and the second one's
hold, in which a waiting tone slips through with the first configuration.
Release 1.1 (``eco/kdet_config_hold.patch``, built with the sample-flush
patch by ``make r11-rtl``) holds a slot's dispatch from the cycle after the
port takes its configuration header, and the port takes no further beat
until that configuration is written.

The test
========

The ``rewrite`` run now sends a second case, ``config_hold``, after its own.
It loads slots 0 to 2, waits the case's settling time of 7,000 cycles, and
sends three forms, one a symbol. The tones before a form's packets are sent
first, and the packets follow 100 cycles after the port has taken the last
of those beats, back to back. The port of release 1.1 may keep a packet
waiting until the one before it is written, so the tones after the packets
are timed from the cycle at which the port took the last packet.

.. list-table::
   :header-rows: 1

   * - form
     - in flight
     - packets, back to back
     - tones after the packets
     - output
   * - 1
     - 4 tones of slot 1, the last with end of group
     - slot 1 (its configuration again), then slot 0 (6 users, ``K`` = 2,
       step 0x3E becomes 7 users, ``K`` = 2, step 0x9F)
     - 3 of slot 0, 60 cycles after the port took its packet
     - always ready
   * - 2
     - 8 tones of slot 0, its group left open
     - slot 0 (its configuration again), then slot 1 (8 users, ``K`` = 2,
       step 0x80 becomes 5 users, ``K`` = 3, step 0xC0)
     - 3 of slot 1 (rank 1 of the round), 200 cycles after the port took
       its packet
     - held from the first tone of slot 0, released 100 cycles after the
       last tone is taken, or after 400 cycles if a packet still waits
   * - 3
     - 4 tones of slot 2, the last with end of group
     - slot 2 twice (8 users, ``K`` = 1, step 0x60 becomes 4 users,
       ``K`` = 3, step 0xB0, then 8 users, ``K`` = 2, step 0x48)
     - 2 of slot 2, as soon as the port took the second packet
     - always ready

``llr.hex`` of the case holds every tone with the configurations of
``chest.hex``, and ``llr_alt.hex`` with those of every packet. A tone sent
after a packet of its slot must match ``llr_alt.hex``, and any other tone
``llr.hex``. ``model/gen_cases.py --check`` runs the model with each packet
written at its ``chest2_at.hex`` beat and fails unless that gives the same
choice for every tone, the tones come out in the order sent, and every
earlier configuration of the slot gives such a tone other LLRs. A tone that
fails is reported with its form, slot and tone number, the packet and
configuration that it had to get, and the configuration that it came out
with, or "neither" when it matches no configuration in the case.

The second form was first tried with 13 tones of slot 0, meant to fill the
merge's first ring and the partition. Only nine were dispatched while the
output was held, and the rest waited in the sample FIFO with slot
1's tones behind them, so those could not leave early and the form passed on
release 1.0. Every count from 1 to 9 failed there. We use 8, which keeps
partition 0 busy for the whole form and stays one below that limit.

Gain-pass window of the corners run
===================================

Release 1.1 writes a configuration one cycle earlier relative to the cycle
at which the port takes it, so ``check_pass_grid`` read 552 against its
window of 553 to 581. The 232 tones of the check (58 offsets in each of
four partitions, seed 2) were printed one by one on both releases:

.. list-table::
   :header-rows: 1

   * - RTL
     - partition 0
     - partition 1
     - partition 2
     - partition 3
     - all
   * - release 1.0
     - 553 to 581
     - 553 to 581
     - 554 to 581
     - 554 to 581
     - 553 to 581
   * - release 1.1
     - 552 to 579
     - 552 to 579
     - 552 to 580
     - 552 to 580
     - 552 to 580

The whole spread moves down by exactly one cycle and stays 29 cycles wide.
The tones of offsets 11 and 12 (and 40 and 41), which left at 581, now leave
at 552, the first cycle of the pass period. Most other offsets give the same
figure on both releases, give or take one cycle for the phase of the sample
clock, which is why a single partition's ends move by one or two.
``GRID_LAST`` is now 580, and its comment says that the window follows the
write's latency after the take as well as the partition's latencies.

Results
=======

``signoff run CONFIG --only lock,design,bench`` (``design,bench`` for the
two variants) in the working tree. The variants are a design file and
configuration that point at release 1.0's ``rtl/`` and at a copy of it with
only ``eco/kdet_dispatch_flush.patch``.

.. list-table::
   :header-rows: 1

   * - configuration
     - RTL
     - ``rewrite``
     - ``corners``
     - verdict
   * - ``kdet_top_r10`` (variant)
     - release 1.0
     - fail, 7 errors (forms 1, 2, 3)
     - fail (581, outside 552 to 580)
     - bench FAIL, 14 of 16
   * - ``kdet_top_flush_only`` (variant)
     - release 1.0 with the sample flush
     - fail, 7 errors (forms 1, 2, 3)
     - fail (581)
     - bench FAIL, 14 of 16
   * - ``kdet_top``
     - ``build/r11/rtl``
     - pass
     - pass
     - lock, design, bench PASS
   * - ``kdet_top_eco``
     - ``build/r11_eco/rtl``
     - pass
     - pass
     - lock, design, bench PASS
   * - ``kdet_part``, ``kdet_part_eco``
     - partition RTL under release 1.1's top
     - pass
     - pass
     - design, bench PASS
   * - ``kdet_top_r11_new`` (variant)
     - release 1.1 with the later revision of ``eco/kdet_config_hold.patch``
     - pass
     - pass
     - design, bench PASS

The patch was revised while these runs were made, so the last variant
builds release 1.1 again with the revised patch. Its ports show the same
takes, to the cycle, and the same gain-pass spread.

The same seven errors appear on both failing copies, and no tone of the
``rewrite`` case itself fails. The first of each form on release 1.0::

    ERROR 77186.185 ns test=rewrite case=config_hold: tone 4 (slot 0 tone 0) of form 1, sent 60 cycles after the port took packet 1 of slot 0 (7 users, K = 2, step 0x9f), came out with the configuration from before its packets (6 users, K = 2, step 0x3e): LLRs of users 0,1,2,3,4,5 differ, user 0 expected [11 -5 0 0 0 0 0 0] got [3 0 -2 1 0 0 0 0]; ...
    ERROR 78898.185 ns test=rewrite case=config_hold: tone 15 (slot 1 tone 0) of form 2, sent 200 cycles after the port took packet 3 of slot 1 (5 users, K = 3, step 0xc0), came out with the configuration from before its packets (8 users, K = 2, step 0x80): LLRs of users 0,1,2,3,4,5,6,7 differ, user 0 expected [0 0 0 0 0 1 0 0] got [-3 2 4 1 0 0 0 0]; ...
    ERROR 80626.185 ns test=rewrite case=config_hold: tone 22 (slot 2 tone 0) of form 3, sent 0 cycles after the port took packet 5 of slot 2 (8 users, K = 2, step 0x48), came out with neither the configuration from before its packets (8 users, K = 1, step 0x60) nor that packet's, after an earlier packet 4 (4 users, K = 3, step 0xb0): LLRs of users 0,1,2,3,4,5,6,7 differ, user 0 expected [2 0 1 0 -5 -3 -2 -2] got [16 -32 0 0 0 0 0 0]; ...

The model with only the first packet of slot 2 gives that tone's user 0 the
LLRs ``[16 -32 0 0 0 0 0 0]``, the ones seen. The second form's eight tones
of slot 0 pass on release 1.0, so its three errors are its own. Each form
was also run alone, as a one-form copy of the case with a one-form copy of
the bench, outside the tree: each fails on release 1.0 and on the
flush-only copy (3, 3 and 1 errors) and passes on release 1.1.

How the port takes the packets shows the difference:

.. list-table::
   :header-rows: 1

   * - packet
     - release 1.0, cycles after the first of the form
     - release 1.1
   * - form 1, slot 0 behind slot 1
     - 2
     - 430
   * - form 2, slot 1 behind slot 0
     - 2
     - 837 (the output was let go at 400)
   * - form 3, second packet of slot 2
     - 2
     - 386

Running time
============

The ``rewrite`` run now ends at 82 us of simulated time, against 67 us
before. The 15,000 cycles are the 7,000 cycles of settling after the three
H packets, the packets' waits and the tones of the three forms. All twelve
runs of ``kdet_top`` together simulate 1,478 us, 1.0% more than before.
Measured on a busy machine, with a load average of 11 to 14:

.. list-table::
   :header-rows: 1

   * - run
     - bench group, wall
     - twelve runs, as sign-off adds them
     - ``rewrite`` run
   * - ``kdet_top`` before (release 1.1 RTL, old bench)
     - 47 s
     - 138 s
     - 7.7 s
   * - ``kdet_top``
     - 44 s
     - 126 s
     - 7.4 s
   * - ``kdet_top_eco``
     - 60 s
     - 131 s
     - 8.4 s

Side by side on the same machine, the old and new benches took 4.5 to 5.0 s
and 5.8 to 7.7 s for the ``rewrite`` run. Both figures sit well over the
40 s that sign-off asks for, as they did before the change under the same
load.

Not checked
===========

- Gate-level simulation, coverage and mutants were not run. The ``corners``
  window caught mutant 8 of the top's draw by its first cycle (552 against
  553), and whether the moved window still catches it on release 1.1 is
  open.
- A tone that comes out with the first packet's configuration in the third
  form is reported as matching neither file, because the case holds no LLRs
  for intermediate configurations. The tone above was compared with the
  model by hand.
- The second form depends on the output stall holding the first slot's
  count above zero and on the dispatcher passing all eight tones to the
  partition. A partition or merge with less room would leave a tone in the
  FIFO and the form would pass without reaching the race. Nothing at the
  ports shows how many tones were dispatched.
- Only seed 5 and ``ready`` always 1 (apart from the hold) were run.

Mutant 8 after the window moved
===============================

Mutant 8 of sign-off's top draw (the matched filter's ``idle`` true in the
cycle a tone starts) had been caught by the window's first cycle, 552 against
553 (bench 02). With the window at 552 to 580 it survived: the mutant only
differs when a tone enters the filter exactly in the cycle that a gain pass
would start, and the 58 grid offsets of seed 2 never put a tone there in
partitions 0 and 1, because the tone arrives on a sample edge. The ``corners``
run now also calls ``check_pass_edge``. For each partition whose grid never
left at 580 it sends the tones beside the grid's drop from 579 to 552 again,
each after a chosen phase of the sample clock (six phases), until one leaves
at 580, and it fails if none does or if any leaves outside 552 to 580. On the
mutant (partition 0 only, as in the draw)::

    ERROR 244965.771 ns test=corners case=corners: partition 0: tone of slot 0 sent 10 cycles after its configuration write at sample phase 0/6 left 551 cycles after it, outside 552 to 580

``signoff run signoff/kdet_top.toml --only lock,design,bench,mutants`` then
caught mutant 8 (``test=corners,seed=2``), leaving 94 and 98. Seeds 3, 5 and
17 also fail on the mutant and pass on release 1.1; seeds 1, 4, 7, 11, 23 and
42 pass on release 1.1 (Verilator builds of the bench). The run grows from
244,305 to 245,641 cycles at seed 2, and by at most about 31,000 cycles if
every partition needed all twelve tones, which no seed tried did. Reaching
580 rests on the six phases covering the pass boundary, which held on every
seed tried but is not proved for every clock start.

