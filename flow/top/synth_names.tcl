# Registers as the RTL names them, for sign-off's comparison with the RTL
#
# As in the partition: without this, synthesis joins the words of register
# arrays (u_tables.u_gram.column), merges equal flops and recodes the table
# ingress's parse state, and sign-off's rtl check could not pair 7,742 of
# 9,464 registers (run kdet_top 10).
memory_collect
memory_map
opt_clean
setattr -set keep 1 {t:$dff}
setattr -set fsm_encoding {"none"} {kdet_tables_gram$kdet_top.u_tables.u_gram/w:state} {kdet_tables_ingress$kdet_top.u_tables.u_ingress/w:parse_state}
