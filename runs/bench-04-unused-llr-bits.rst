==========================================
Bench 04: unused LLR bits in the partition
==========================================

Post-detection assembles each user's 48-bit field of the LLR record from
six stored soft bits and the last pair out of the LLR pipeline. In-phase
bit ``b`` goes to LLR ``b`` and quadrature bit ``b`` to LLR ``m + b``,
where ``m`` is the user's bits per dimension, and the LLRs of inactive
users and of bits from ``2m`` up are 0 (specification, section
"Post-detection and LLRs (partition)"). Mutant 26 of sign-off's partition
draw had survived a clean run, no run failing and the proof undecided. The
draw describes it as::

    rtl/part/kdet_post_detection.sv:712: '3'(b) < record_bits' inverted, in the logic of u_post_detection.user_field

Checks added to the partition testbench
=======================================

The partition testbench (``timeline``, seeds 1 and 2) had checked the
unused LLRs once per record. That check now runs on every beat of
``llr_data``: at the first beat a 384-bit mask is built from the tone's
slot, with all six bits of every LLR of a tone without tables, of a user at
or above the user count, and of LLRs ``2m`` to 7 of an active user, and each
beat ANDed with its 64 bits of the mask must be 0. Fields that straddle two
beats are checked bit by bit in both.

That check alone cannot catch this mutant in any form (below), so a second
check covers the used fields. Over the run, every position ``b < 2m`` of
every modulation must carry a nonzero LLR in at least one record of an
active user with tables, and each of the four modulations must appear. With
random tables and samples the fewest nonzero records at any position were
14 (seed 1, 256-QAM, LLR 7) and 22 (seed 2), so the check has margin.
The run prints the counts::

    LLRs: m = 4, 241 user records, nonzero at each position: 46 116 73 50 87 112 38 14

Why mutant 26 cannot be seen
============================

The loop at that line is unrolled, so sign-off's netlist holds 32 copies
of the comparison, one for each LLR ``e`` and bit ``b``. In sign-off's
``mutated.v`` the one switched by mutant 26 is ``1'h1 < record_bits``
feeding ``3'h6 == 1'h1 + record_bits``, that is ``e = 6`` and ``b = 1``.
That copy decides anything only when ``record_bits`` is 5. Code 5 is above
4, so the user is silent, and the LLR stage writes 0 into all of its soft
bits. The RTL then writes quadrature bit 1, which is 0, into LLR 6, and the
mutant writes nothing, which leaves the 0 of the default. No port can
change, whatever the inputs.

The same reasoning splits the 32 copies in two. A copy changes a port only
when ``m = e - b`` is 1 to 4 and ``b < m``, and then it zeroes a used
quadrature LLR. The other 22 copies only add a quadrature bit of index
``m`` or more, which the LLR stage has already cleared, so the field stays
0. This is why no unused-field check can see any of them. We tried each
copy alone with a scratch build of the post-detection module, as well as
the whole line inverted in the source.

.. list-table::
   :header-rows: 1

   * - post-detection variant
     - bench before
     - bench after
   * - RTL
     - passes
     - passes
   * - mutant 26 (``mutated.v``, ``+signoff_mutant=26``)
     - passes
     - passes, same counts as the RTL
   * - the 22 copies other than those below, one at a time
     - passes
     - passes, every beat the same as the RTL
   * - copies (1,0) (2,0) (3,0) (4,0) (3,1) (4,1) (5,1) (5,2) (6,2)
       (7,3), one at a time
     - passes
     - fails, one used position stays 0
   * - line 712 inverted in the source
     - passes
     - fails, 10 errors a seed
   * - silent users not zeroed in the LLR stage (check of the check)
     - fails at the record's end
     - fails at the first wrong beat
   * - line 712 inverted and bits of index ``m`` or more not zeroed
     - fails at the record's end
     - fails at the first wrong beat

The first failing lines of the last three::

    ERROR cycle 30491 test=timeline: LLR 1 of users with m = 1 was 0 in all 46 records
    ERROR cycle 9374 test=timeline: tone 3 slot 3 beat 2: unused LLR bits 0000000000020000 set, the first in LLR 24 (user 3, bit 0)
    ERROR cycle 8225 test=timeline: tone 0 slot 0 beat 3: unused LLR bits 0000000f3c000000 set, the first in LLR 36 (user 4, bit 4)

The old testbench let the used-field mutants through because it only
compared each record with the first one of its slot and sample set, and a
zeroed field repeats. The top testbench compares every LLR with the model,
but it is not the one that runs this partition alone.

Runs on the RTL
===============

The testbench was built with Verilator as sign-off builds it. Both seeds
pass, and each run takes about 0.4 s of wall time, 0.03 s more than before
on a loaded machine. ``signoff run signoff/kdet_part.toml --only
design,bench`` does not build the partition testbench, which counts only for
coverage and mutants. That run passed 12 of 12 before the change. After it,
the runs ``resets`` seeds 8 and 9 of the top testbench failed, because the
working copy of that testbench had new sample-reset cases, which the
unpatched dispatcher fails::

    ERROR 46684.648 ns test=resets case=reset: after the sample reset a tone came out as round 0 group 0 tag 00960 (slot 0 tone 11) (tuser 00960), after round 0 group 3 tag 00143 (slot 3 tone 10), where the fresh stream's round 0 group 0 tag 00000 (slot 0 tone 0) was due

With a copy of the configuration whose design names the top testbench of
commit b17781e, ``--only design,bench`` passed 12 of 12, and ``--only
design,bench,coverage,mutants`` passed all four groups:

=================  ==========================  ==============================
figure             clean sign-off run, before  after, b17781e top testbench
=================  ==========================  ==============================
mutants, all       mutant 26 a survivor        96.7% (29 of 30), survivor 25
mutants, control   not known here              100% (20 of 20)
coverage           not known here              lines 100%, branches 99.4%
=================  ==========================  ==============================

In this run mutant 26 passed every run again and was then set aside by
sign-off's own analysis and redrawn, not proved equivalent. So whether it
counts as a survivor depends on whether that analysis finishes, and no test
can change that. Every caught mutant was caught by a run of the top
testbench, which runs first, so the partition testbench decided none of the
draw. The bench group's twelve runs took 137 s in all, against sign-off's
aim of 40 s.

Not checked
===========

The top testbench with the new sample-reset cases was not run against a
patched dispatcher here. The sign-off run before the change is known only
from its verdict on mutant 26, so the "before" column gives no figures.
