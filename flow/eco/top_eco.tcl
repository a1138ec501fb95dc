# The base top, timed on the ECO partition's views

source [file join [file dirname [info script]] open_base.tcl]

# The top's placement, tree and wires are the base's, and so is its
# extraction.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(KDET_ECO_BASE)/6_final.spef
}

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "top_eco ($corner): setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_checks -path_delay max -group_path_count 5 -scene slow
report_checks -path_delay min -group_path_count 5 -scene fast

# results, as the flow's final report writes them
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(KDET_ECO_BASE)/6_final.spef $::env(RESULTS_DIR)/6_final.spef
