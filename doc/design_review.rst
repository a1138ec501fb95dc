=============
Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. A second review of the plan added cases
C1 to C5 later. The fix of C1, made after RTL freeze, was reviewed the same
way from the requirements and the changed sections of the specification, and
gave G1 to G5. The sample-flush fix of release 1.1 was reviewed in the same
way and gave S1 to S5. The table keeps each finding, its severity, the fix that went
into the specification, and the test or run that covers it. Run names are the
testbench's ``+test=`` runs of ``kdet_top``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The merge sorted by slot number and partition 0 had no ring. A symbol
       whose first round is slots 20, 1, 2, 3 (group 0 moved into the free
       slot of partition 0) stalled partition 0 on a tone that sorts late,
       filled its staging and hung the block.
     - serious
     - The output order is the order of the groups' first tones, taken from a
       log at the top. The upstream sends rounds of up to four groups, one a
       partition, in PRB order. A round that breaks the rule is cut and
       flagged, never waited for.
     - ``symbol24`` (rounds in every partition order, a group in a free slot)
   * - R2
     - Without a ring for partition 0 it stalled about 740 cycles while the
       other three groups of a round drained, so 16 full groups took 35.2
       cycles a tone instead of 32.
     - serious
     - Every record passes through the reorder memory, in rings by rank in
       the round: 8 records for rank 0 and 54 for each other rank (510 of 512
       words).
     - ``workload`` (``FIGURE tone_interval_cycles``, goal at most 32, and
       each symbol within 35,714 cycles); peak ring occupancy was read from
       the merge's ``ring_peak`` registers in a unit harness only
   * - R3
     - A sample-domain reset alone with write pointer 39 and read pointer 26
       set the write pointer to 0, so the core saw 102 words in a 64-word
       FIFO and dispatched stale words. A half-written tone was already
       visible to the core.
     - serious
     - Two-way reset handshake between the domains; the write pointer is
       published only at a tone's end; the minimum reset lengths include the
       round trip.
     - ``resets`` (two seeds: each reset alone and both together in
       mid-traffic, at minimum length, swept over every cycle of a tone's
       crossing, first access after release)
   * - R4
     - A tone of slot 5 dispatched in cycle d and an H header for slot 5
       accepted in cycles d to d+3 gave a tone detected with new H and old A,
       with no flag. A header and a dispatch in one cycle had no outcome.
     - serious
     - In-flight count for each slot at the top, raised at dispatch and
       lowered by the partition's ``slot_release``; one arbiter between
       dispatch and table writes of a slot, dispatch first.
     - ``rewrite`` (rewrites racing dispatches, old or new tables per tone,
       never mixed)
   * - R5
     - Registers behind a closed clock gate saw no edge during a synchronous
       reset, so a busy bit stayed set and later packets waited forever.
     - serious
     - The clock-gate wrapper ORs the synchronised reset into its enable, and
       the reset length counts the gate's latch.
     - four-state reset simulation in Icarus (``scripts/fourstate.sh``);
       ``scan`` (scan shift, then functional reset and traffic)
   * - R6
     - After a core reset the first configuration beat reached a partition
       still held in reset by its own reset tree, and the write was lost.
     - serious
     - Each partition returns a registered ``reset_done``; the top keeps
       ``s_chest_tready`` low and the dispatcher stopped until all four have
       returned it.
     - ``resets`` (access in the first cycle after each reset ends, on every
       port; the first channel-estimate transfer at edge 13 or 14)
   * - R7
     - A 69-PRB quarter ends with a 12-tone group, so end of symbol arrived on
       slot 16 tone 47 while the last output was slot 17 tone 11, and the
       merge could not tell that slot 17 had ended.
     - serious
     - ``s_smp_tuser`` carries end of group; the log marks each group's end
       and the symbol's last round; end of symbol goes on the last tone output
       of that round.
     - ``workload`` (quarter-carrier symbols), ``symbol24`` (a one-slot
       symbol)
   * - R8
     - With one step at w = 0.5 the estimate has gain 0.5 mu, but the LLRs
       were divided by mu, so a 16-QAM outer level of 3 came out as 1.5.
     - serious
     - The LLRs divide by g = (1 - (1 - w)^K) mu, with w read from the
       turnaround's per-user step register.
     - ``corners`` (every K and step size at 16-QAM and above, bit-exact
       against the model)
   * - R9
     - An in-place H reload held a slot's tones for about 1,700 cycles, so a
       reload of 18 groups idled all four partitions for most of a symbol.
     - serious
     - H goes first into the top's staging macro; only the copy of about 170
       cycles into the partition holds the slot's tones.
     - ``rewrite`` (every slot reloaded during traffic)
   * - R10
     - A ring record of 3 x 128 bits is exactly 64 LLRs of 6 bits, so the tag
       had nowhere to go, and a fourth word cut the rings to 42 records.
     - serious
     - Flags and group and symbol ends sit in flops beside the rings; slot and
       tone follow from the log and ring order.
     - every run checks ``m_llr_tuser`` on every beat
   * - R11
     - The top's port registers sit about 400 ps down the clock tree, which
       would leave little of the 450 ps LLR output budget.
     - minor
     - No change: port budgets count from the mean clock arrival at the port
       registers, and each port register must lie within 30 ps of that mean.
     - sign-off ``clocks`` check of ``kdet_top``
   * - R12
     - The Richardson budget of 3 x (32 + 6) cycles left out the multiplier
       latency, so a G reload ran past 128 cycles.
     - minor
     - x(0) = 0, so the first step needs no MAC pass: 6 + 2 (32 + M + 6)
       cycles, about 90.
     - ``corners`` (three iterations), ``rewrite`` (G copy into a busy
       partition)
   * - R13
     - (3,500 + 3,090) / 12,960 um2 is 50.8%, not 52%, and partition 0
       carries 5 of 18 groups (30,720 of 35,714 cycles).
     - minor
     - Arithmetic corrected; the margin, the longest back-pressure and the
       latency are in the specification.
     - floorplan check in CI; ``workload``
   * - R14
     - The channel-estimate port cannot take a beat every cycle, and several
       malformed inputs had no outcome.
     - minor
     - Port rate of 3 beats in 4 cycles; one outcome for each malformed
       input.
     - ``malformed``
   * - C1
     - The gain g ignores coupling between users. With A = [[1, 0.5], [0.5,
       1]], negligible N0, w = 1 and K = 2, x = 0.75 s while g = 1, so a
       64-QAM level of 7 arrives as 5.25 and is decided as 5. The SINR has the
       same fault.
     - serious
     - Fixed after RTL freeze. The partition runs eight gain passes of the
       Richardson unit on the columns of A - N0 I after a table write, and
       takes g and the residual interference from them (specification,
       Gain passes). Reviewed again as G1 to G5.
     - ``coupled``, ``coupled_random``; ``model/test_model.py``
   * - C2
     - The table copy overwrote H and G while tones dispatched during the Gram
       computation still read them.
     - serious
     - When the Gram engine finishes, dispatch of the slot is held, and the
       copy waits until its in-flight count is zero.
     - ``rewrite``
   * - C3
     - Ring choice by dispatch order mod 4 gave group 20 of the second symbol
       the 8-record ring and deadlocked the block after a round of two
       groups.
     - serious
     - The rank is set to 0 at the first group of every round, including
       after a short round.
     - ``workload`` (two or more quarter-carrier symbols)
   * - C4
     - A sample-domain reset dropped the end-of-group tones in the FIFO, and
       the merge waited for an end that never came.
     - serious
     - The FIFO signals the flush to the dispatcher, which closes the open
       groups without end of group and starts a new round with the next tone.
     - ``resets`` (sample resets in mid-traffic)
   * - C5
     - Post-detection read the step w after the next tone had overwritten
       it, so mixed step sizes doubled some LLRs.
     - serious
     - The applied steps, K and the other per-tone values are captured with x
       when a tone passes to post-detection.
     - ``corners`` (groups of different steps follow each other in a
       partition)
   * - G1
     - A configuration packet that changes K during a slot's gain passes
       would be lost if the stale mark were cleared at their end, and the
       tones would run at the new K with the old gain (K = 3 to 1, w = 0.5:
       16-QAM level 3 decoded with the wrong amplitude bit).
     - serious
     - No fault as built, but unstated: the top writes a slot only while
       none of its tones is in flight, and the tone that calls the passes is
       in flight until after them. The mark is cleared when the passes
       start. Both are now in the specification.
     - ``rewrite`` (rewrites racing dispatches), ``workload`` (reloads that
       change K and w in traffic)
   * - G2
     - s' leaves out the noise that the steps carry over from other users'
       matched-filter outputs, so it reads high for strongly coupled users
       at K of 2 or more: correlation 0.8, 20 dB, K = 2, w = 1 gives 19.8 dB
       against 15.6 dB, and 0.9 gives 19.2 against 13.0 dB.
     - serious
     - Open. The fix needs eight more passes on the unit vectors and a
       matrix product on the lanes, about two more tone slots a reload. The
       LLRs' signs are right and their scale is high by the ratio above.
       The specification states the limit.
     - none yet; listed in ``signoff/pending`` as ``gain_noise``
   * - G3
     - Users dropped by a configuration packet without a new H keep their
       columns in A, and all eight columns counted as interference: with
       correlation 0.5 at 20 dB and the user count cut from 2 to 1, the
       remaining user's s' read 5.8 dB at K = 1.
     - serious
     - The interference sums only over users below the user count.
     - ``coupled_random`` (inactive users with H columns);
       ``model/test_model.py``
   * - G4
     - The budget counted reloads, but every table event, a configuration
       packet too, calls the passes, and a slot's passes wait for its next
       tone, so a symbol can meet the passes of the symbol before: four
       batches give 35,328 cycles, not 33,024.
     - serious
     - The rate is stated in table events (at most two a partition a
       symbol) and the budget counts four batches, 35,328 of 35,714 cycles.
     - ``workload`` (18 groups reloaded in traffic, two a partition a
       symbol, ``FIGURE symbol_cycles``)
   * - G5
     - s clips at 0xFFFF from A / N0 of 257 on, not only at N0 = 0, and a
       clipped s was taken as no noise: with P / I = 256 and s clipped at
       true 256, s' read 0xFFFF (24.1 dB) for 128 (21.1 dB).
     - minor
     - Only N0 = 0 drops the noise term.
     - ``coupled_random`` (N0 = 0 slots);
       ``model/test_model.py``
   * - S1
     - With the LLR output held and a popped tone waiting for a credit, a
       sample reset of minimum length left open where the tone's 12 words
       wait, whether the FIFO's acknowledge waits for the commit, and so
       when ``s_smp_tready`` rises again.
     - serious
     - Stated. The read side delivers the popped tone's words into the
       dispatcher's tone buffer whatever the credits, then acknowledges, so
       the reset ends as after any sample reset. Fresh tones fill the FIFO
       and are not popped before the waiting tone's commit.
     - ``resets`` (the held-output sweep; the first beat after each sample
       reset is checked against the interface's bound)
   * - S2
     - A pop in the cycle in which the sample reset's request reaches the
       read side had no stated outcome, and a pop refused without notice
       would hang the dispatcher and the waiting flush.
     - serious
     - Stated. ``fifo_tone_ready`` is registered and a pop keeps the read
       side busy, so every pop issued up to that cycle is served in full
       before the flush.
     - ``resets`` (sample resets at every cycle of a tone's transfer); a
       request landing in the pop's own cycle is not confirmed by a check
   * - S3
     - A slot reloaded while the popped tone waits: the documents did not
       say whether the tone takes the old or the new tables.
     - serious
     - Stated, no change. Every tone takes its slot's tables at its commit,
       with or without a reset, as C2 and G1 set the copy against tones in
       flight.
     - ``rewrite`` (reloads racing dispatches, without a reset); a reload
       during a held tone after a sample reset is not tested
   * - S4
     - The interface named the tone being read when the reset came, the
       specification a tone popped and not yet committed, so a tone read in
       full and then waiting was in neither.
     - minor
     - Both now name a tone popped before the reset and not yet dispatched.
     - ``resets`` (the held-output sweep, resets after the tone's last word)
   * - S5
     - A waiting tone that ends its group (end of group, end of symbol, the
       tone limit) would have its group closed twice by the text.
     - minor
     - Stated. The flush closes only the groups still open after the
       tone's commit.
     - ``resets`` (the held-output sweep, as far as its held tones carry
       group ends); not directed
