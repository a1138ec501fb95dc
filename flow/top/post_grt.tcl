# Repair after global routing of kdet_top, in place of the flow's own
# (SKIP_INCREMENTAL_REPAIR = 1): slew, load and setup only.
#
# The flow's repair ran its hold passes on without end in kdet_top 14: after
# 70 passes 536 of 537 hold endpoints were met, and the last,
# u_tables/u_gram/column[16][11] (its scan input, -24.1 ps), stood still for
# over 370 more passes while buffers were put in and taken out again, twice,
# and -max_passes did not bound it. That register lies at the LLR merge's
# corner, where kdet_top 13's global route had its one overflow, and its
# clock leaf's wire is estimated long there. Hold after the tree step's
# repair (15 ps margin on the placement estimate) is therefore mended once,
# on the routed and extracted wires, by the closure ECO in the final stage
# (flow/eco/closure_eco.tcl). The other steps are the flow's
# (global_route.tcl).

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# the guides that the flow wrote before this hook are those of the
# unrepaired netlist
write_guides $::env(RESULTS_DIR)/route.guide
