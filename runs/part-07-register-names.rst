=========================================================
kdet_part 07: registers kept as the RTL names them
=========================================================

Sign-off's rtl check failed on kdet_part 06: 4,590 of 6,520 registers
differed from the RTL, 226 of the RTL's had no partner, and equiv (final
netlist against synthesis) passed, so the mismatch lay in synthesis. Traced
register by register, it had four causes:

- the four reset copies (``reset_io``, ``reset_mf``, ``reset_ri``,
  ``reset_pd``) were merged into ``reset_pd``, so every register that one
  of the others resets looked different,
- the words of register arrays were joined into one wide word
  (``u_post_detection.f_4[1][k]`` became ``f_4[0][19+k]``),
- the state registers of ``u_richardson`` and ``u_post_detection`` were
  recoded one-hot,
- equal pipeline stages and the top bits of the multipliers' outputs were
  merged.

``flow/part/synth_names.tcl``, sourced at synthesis' read-in, maps arrays to
one flop a bit, keeps every flop and leaves both state machines in binary.
Run kdet_part 07 built the partition with it, in a trial folder, at six
threads, with the flow of commit 959d37f and the hook of commit 2aad078 given
on the command line (commit b08e464 puts it in the partition's
configuration).

==========================  ==============  ==============
figure                      kdet_part 06    kdet_part 07
==========================  ==============  ==============
flip-flops                  6,604           6,698
cells, final                81,667          81,909
setup, flow estimate        +6.6 ps         +11.1 ps
hold, flow estimate         +2.9 ps         +6.2 ps
router markers              0               0
sign-off rtl                fails           passes
==========================  ==============  ==============

Sign-off on the trial (``--only rtl,equiv,structure,size``) passed all
four; 1 of 20,877 compare points of rtl rests on 20,000 random cycles
(``u_richardson.g_lane[1].u_lane.sum_im[33]``). No complete sign-off run of
kdet_part 07 was made, and the top has not been built on it.

Sign-off of kdet_part 06 itself was run once more after the assertions were
held off during scan: 27 checks passed and only rtl stayed open.
