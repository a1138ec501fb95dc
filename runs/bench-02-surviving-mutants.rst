=============================================
Bench 02: tests for the surviving mutants
=============================================

Sign-off's mutant draw (the same draw in every run, since the seed is
fixed) left six survivors in release 01: mutants 15 and 25 of the
partition's draw, and 8, 19, 94 and 98 of the top's, the first four drawn
from every module and the last two from control logic. Each was taken in
turn: the mutant bench of release 01 (its ``mutated.v``, selected with
``+signoff_mutant=N``) was built again with the changed testbench, and the
new check was run on it and on the plain RTL. The bench takes at most
twelve runs and all twelve are in use, so each new check sits in an
existing run, and each new stretch of stimulus is appended after the
existing content of its case, whose old lines stay the same.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - check
     - RTL
     - mutant
   * - 8
     - ``idle`` of the matched filter is ``!busy`` (true in the cycle a
       tone starts)
     - ``corners``: in each partition a slot's configuration packet is
       sent again, which starts its eight gain passes, then a tone 0 to 57
       cycles later; the tone must leave 553 to 581 cycles after the packet
     - passes, 553 to 581 on every partition (seeds 2, 3, 5, 17)
     - fails: 552, one pass slot early (seeds 2, 3, 5, 17)
   * - 15
     - bit 3 of divider 1's divisor stuck at 0
     - ``sparse``: four slots with ``N0`` of 0, ``K`` of 1 and ``w`` of
       0x04 appended, drawn until bit 3 of ``I`` changes the LLRs of even
       and odd users, set and clear
     - passes, 176 tones
     - fails: 15 errors, all on odd users of the appended tones
   * - 19
     - the dispatcher pops without waiting for the last beat of the tone
       before
     - ``malformed``: three symbols of one-beat tones appended after 511
       idle sample cycles; while the port waits for FIFO room, five tones
       in a row must span at least 30 sample cycles
     - passes, shortest span 31
     - fails: shortest span 27 (7 errors)
   * - 25
     - ``valid_lane[0]`` stuck at 1 in the Richardson turnaround's bank
       select
     - none
     - n/a
     - not visible at the ports (below)
   * - 94
     - ``valid_m`` of the matched filter resets to 1
     - none
     - n/a
     - not visible at the ports with a reset of the specified length
       (below)
   * - 98
     - the dispatcher's ``smp_tag`` loads on every cycle, not only on a
       commit
     - none
     - n/a
     - not visible at the ports (below)

The first failing lines on the mutants::

    ERROR 107603.771 ns test=corners case=corners: partition 0: tone of slot 0 sent 11 cycles after its configuration write left 552 cycles after it, outside 553 to 581
    ERROR 37117.870 ns test=sparse case=sparse: tone 83 (slot 20 tone 3) differs: LLRs of users 1 differ, user 1 expected [11 -11 0 0 0 0 0 0] got [11 -12 0 0 0 0 0 0]
    ERROR 91238.684 ns test=malformed case=malformed: tones 139 to 143 were taken in 28 sample cycles while the port waited for FIFO room, under the 30 of four pops 16 core cycles apart

The window of the ``corners`` check ends at 581 cycles by the partition's
pipeline latencies, not by the specification, so a retimed partition must
set it again.

Three survivors that no test can catch
======================================

These were read from the RTL and probed in simulation; they stay in the
draw as survivors and are listed as such.

- Mutant 25. The bank select reaches the design only for a valid row of
  lane 1 that is held while lane 0 is idle, and then only if the bank
  flipped two cycles before. Flips come on lane 0 alone, four cycles after
  its row, and the first lane-1 row after a flip arrives 16 or more cycles
  later in every sequence that the pass and run control allow. A monitor
  on the turnaround of all four partitions over the twelve runs saw the two
  banks differ with lane 0 idle once a flip, and never with a held row;
  the shortest gap from a flip to a lane-1 row was 16 cycles.
- Mutant 94. The matched filter's reset is exactly as long as the pin's,
  at least 32 core cycles by the interface. After three reset cycles the
  pass and antenna counters are clear, so the one spurious valid beat after
  the release only reloads the lane accumulators, which the next tone's
  first beat restarts; it ends no row and writes no result. A block-level
  simulation of the real and mutated matched filters side by side, over 2
  million cycles of random traffic with about 4,900 resets, gave no
  difference at the block's outputs with resets of 32 and of 3 cycles, and
  differences with resets of 1 and 2 cycles, which the interface does not
  allow.
- Mutant 98. ``smp_first`` is registered from the commit with the same
  delay as ``smp_tag``, so in every cycle where a partition reads the tag
  both versions hold the same value; the partitions read it only with
  ``smp_first``. A digest of every output port of the top at every edge of
  both clocks was the same for the mutant and the plain netlist over seven
  runs, while the internal tag differed.

Sign-off's function groups with the new tests
=============================================

``signoff run --only lock,design,bench,coverage,mutants,gatesim`` on each
of the four configurations, with the tree of commit 91c66de, four side by
side (each into a folder of its own): every group passes on all four, and
the mutant draw is the same as before.

================  ===================  ===================  ==================
configuration     mutants, before      mutants, after       survivors after
================  ===================  ===================  ==================
kdet_part         93.3% (28 of 30)     96.7% (29 of 30)     25
kdet_part_eco     93.3% (28 of 30)     96.7% (29 of 30)     25
kdet_top          93.3%; control 90%   100%; control 90%    94, 98
kdet_top_eco      93.3%; control 90%   100%; control 90%    94, 98
================  ===================  ===================  ==================

"Before" is release 01. By sign-off's notes the twelve runs took 85 to 92
s of wall time in all, against 79 to 87 s in release 01 (both on a loaded
machine) and sign-off's aim of 40 s; the ``corners`` run alone went from
about 8.6 to 14 s. Gate-level simulation passes on the synthesized and
final netlists of all four.
