# Registers as the RTL names them, for sign-off's comparison with the RTL
#
# Without this, synthesis merges the four reset copies into reset_pd, joins
# the words of a register array into one wide word and re-encodes the two
# state machines one-hot, and sign-off's rtl check could not pair 4,590 of
# 6,520 registers (run kdet_part 06). Arrays are mapped to one flop a bit
# here, no flop is merged, and the state registers keep their binary codes.
memory_collect
memory_map
opt_clean
setattr -set keep 1 {t:$dff}
setattr -set fsm_encoding {"none"} {kdet_post_detection$kdet_part.u_post_detection/w:state} {kdet_richardson$kdet_part.u_richardson/w:state}
