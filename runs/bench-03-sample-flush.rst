================================================
Bench 03: tone popped before a sample flush
================================================

A sample reset reaches the dispatcher as a flush from the FIFO's read side.
When the dispatcher has popped a tone and still holds it for a staging
credit, that tone belongs to the stream before the reset: it joins its group
and round, and only then are the open groups closed, so the first tone of the
fresh stream starts a new round with rank 0 and without the order flag
(Kilauea-DET interface, Resets, What each reset does). Release 1.0 closed the
groups at once and let the held tone open a round of its own, which the fresh
stream then met. The sample-flush fix of release 1.1 makes a flush that finds
a tone popped but not committed wait until the cycle after that commit.

The ``resets`` runs never reached this, because the LLR port was never held
long enough for a partition to use up its eight credits. The case below is
appended to both ``resets`` runs (seeds 8 and 9), after their reset schedule,
which is unchanged.

The case
========

Each step holds ``m_llr_tready`` at 0 and sends tones of slot 4 back to back.
The reset case never loads slot 4, so these tones go to partition 0 with the
table flag and zero LLRs. Slot 4's group is rank 0, so the merge's first ring
fills, then partition 0, and once partition 0 has no credit left the
dispatcher holds the next tone and the FIFO fills. When the sample port has
been stopped for 256 cycles, the LLR port is raised and a sample reset of 24
sample cycles follows. Its fresh stream is one probe tone: the case's first
tone (slot 0, partition 0 like slot 4) with end of group and end of symbol.
Then the bench waits until the probe is out, and the next step starts from an
idle block.

The bench checks at the ports that the tones of slot 4 come out in the order
sent, with the table flag and zero LLRs, all of them but the four that the
FIFO may drop, and that the probe follows them with the LLRs of the case's
tone 0 and the tag ``01800``. A probe that met the held tone's round still
open carries the order flag (``11800``). Each wrong tone gives one error line
with the round, group and tag seen and expected, counted from the start of the
case by the output-order rules.

The reset falls ``HELD_CREDIT - HELD_FLUSH + delta`` core cycles after the
LLR port is raised. The held tone is committed 119 cycles after the port is
raised, and the flush reaches the dispatcher about 20 cycles after the pin, so
a delta of 0 puts the flush in the cycle of the commit. Both figures were
read from a simulation that printed the dispatcher's pops, commits and
flushes. The bench itself reads only ports, and the figures follow the
latencies of the merge, the partition and the reset handshake, so a retimed
design must set them again.

Seed 8 takes the even deltas from -4 to 3 and seed 9 the odd ones, and each
adds one reset 1 or 2 cycles after the port is raised, about 97 cycles before
the commit, where the probe enters the FIFO while the held tone waits. The ECO
configuration's single ``resets`` run, with twice the sample sweeps, takes
every delta. A step takes about 3,400 cycles, so each ``resets`` run grows by
17,402 cycles: seed 8 from 204,295 to 221,697 and seed 9 from 229,498 to
246,900, now a little longer than ``corners`` (244,305).

Release 1.0
===========

On release 1.0's RTL, and on a copy with only the configuration-hold patch,
both ``resets`` runs fail, and every probe after a reset at 98 cycles or less
carries the order flag::

    held flush 0: reset 1 cycles after the LLR port was raised (delta -98), 22 of 26 tones of slot 4 out before the probe, the last tone 21; probe tag 11800
    ERROR 208583.648 ns test=resets case=reset: held flush 0: the fresh stream's first tone came out as round 1 group 0 tag 11800 (slot 0 tone 0), expected round 1 group 0 tag 01800 (slot 0 tone 0), with the order flag of a group that met an open round
    held flush 1: reset 95 cycles after the LLR port was raised (delta -4), 22 of 26 tones of slot 4 out before the probe, the last tone 0; probe tag 11800
    ERROR 212031.648 ns test=resets case=reset: held flush 1: the fresh stream's first tone came out as round 3 group 0 tag 11800 (slot 0 tone 0), expected round 3 group 0 tag 01800 (slot 0 tone 0), with the order flag of a group that met an open round
    held flush 3: reset 99 cycles after the LLR port was raised (delta 0), 22 of 26 tones of slot 4 out before the probe, the last tone 6; probe tag 01800

The round and group agree, since a group that breaks the round rule also
starts a new round with rank 0. The order flag is what shows that the probe
found a round open after the flush.

.. list-table:: ``resets`` runs, probes with the order flag by reset offset
   :header-rows: 1

   * - RTL
     - seed 8 (offsets 1, 95, 97, 99, 101)
     - seed 9 (offsets 2, 96, 98, 100, 102)
     - other runs
   * - release 1.0
     - fails, 3 errors (1, 95, 97)
     - fails, 3 errors (2, 96, 98)
     - pass
   * - configuration hold only
     - fails, 3 errors (1, 95, 97)
     - fails, 3 errors (2, 96, 98)
     - ``corners`` fails (below)
   * - release 1.1
     - passes
     - passes
     - ``corners`` fails (below)
   * - release 1.1, ECO revision
     - passes (every delta, one run)
     - not in that configuration
     - ``corners`` fails (below)

Seed 8 with the ECO configuration's plusargs (``+smp_sweeps=64``, so every
delta) on release 1.0's RTL put the order flag on the probes of offsets 1 and
95 to 99, and not on 100 to 102. Offset 99 is clean in the seed 8 run above
and flagged here, so at that offset the flush falls in the commit's cycle or
the one before, by the phase of the pin against the two clocks.

Where the flushes fell
======================

From the release 1.0 printouts, resets at offsets up to 98 put the flush
before the commit, 99 at the commit give or take a cycle, and 100 to 102
after it. On release 1.1 every step put out 22 of its 26 tones before the
probe, so no reset request reached the FIFO's read side after the pop that
follows the commit. Together the two seeds therefore put the flush in each of
the last four or five cycles of the hold, in or next to the commit's cycle,
up to about three cycles past it, and once about 97 cycles before it. The held
tone was popped before the sample port stopped for 256 cycles, well over 350
cycles before its commit, and the rest of that hold was not swept. The
dispatcher's state does not change there, but no run shows it.

Passing runs
============

``signoff run signoff/kdet_top.toml --only lock,design,bench`` and the same
with ``signoff/kdet_top_eco.toml`` pass 11 of their 12 runs. Both ``resets``
runs pass with the case, and in the ECO configuration so does its ``resets``
run. ``corners`` fails on release 1.1's RTL before and after this change
(``tone of slot 0 sent 11 cycles after its configuration write left 552
cycles after it, outside 553 to 581``). Release 1.1's pass grid spans 552 to
579 or 580 against release 1.0's 553 or 554 to 581, which follows the
configuration-hold change and is not part of this record.

.. list-table:: Bench wall time, twelve runs in parallel
   :header-rows: 1

   * - tree
     - bench
     - runs in all
     - load average
   * - before the case
     - 49 s
     - 142 s
     - 4.6
   * - with the case, ``kdet_top``
     - 53 s
     - 136 s
     - 7.5
   * - with the case, ``kdet_top_eco``
     - 133 s
     - 100 s
     - about 30
   * - with the case and the grid's last cycle at 580
     - 36 s
     - 96 s
     - about 7

The machine was shared, so these times move by tens of seconds between runs
of the same tree. All are over sign-off's aim of 40 s for the runs in all.
``python3 model/gen_cases.py --check`` passes (10 of 10).

Not checked
===========

- Gate-level simulation was not run with the case.
- The mutant draw could not be judged in this tree, since sign-off needs every
  run to pass without a mutant and ``corners`` fails. In a copy whose only
  other change puts the grid's last cycle at 580, all 12 runs pass and the
  draw passes (29 of 30 and 18 of 20 caught) with survivors 8, 94 and 98.
  Mutant 98, ``if (commit)`` stuck at 1 for ``smp_tag`` in the dispatcher,
  still survives with this case: the partitions read the tag only with
  ``smp_first``, which follows the commit with the same delay, so no port
  sees it. Mutant 8, the matched filter's ``idle`` true while a tone starts,
  which ``corners`` caught on release 1.0 at 552 cycles, now gives the same
  552 to 580 spread as release 1.1 and survives.
- The held tone here waits for a staging credit only. Holds for a slot hold
  or for ring or log space, and a fresh first tone of another partition,
  which would join the held round without a flag, are not covered.
- Slot 4 carries no tables, so the held tones' LLRs are zero. Only the
  probe's LLRs are compared with the model.
