# Closure ECO on the routed level, in the flow's final stage
# (POST_DENSITY_FILL_TCL): the routed database is extracted and timed at
# both corners; where setup, hold or slew misses its margin, the resizer
# repairs it on the extracted wires, only new and resized cells are legalized,
# and only the nets whose pins changed are routed again. A level that meets
# every margin is left as it is. The stage writes 6_1_fill.odb, from which the
# final report writes 6_final.
#
# The margins cover what the flow's extraction reads better than sign-off's
# (kdet_top 12: hold 15 to 17 ps, setup 18 ps).

source [file join [file dirname [info script]] eco_common.tcl]

set kdet_margins [dict create kdet_top {setup 20 hold 20} kdet_part {setup 10 hold 20}]
if {![dict exists $kdet_margins $::env(DESIGN_NAME)]} {
    error "closure_eco.tcl: no margins for $::env(DESIGN_NAME)"
}
set setup_margin [dict get $kdet_margins $::env(DESIGN_NAME) setup]
set hold_margin [dict get $kdet_margins $::env(DESIGN_NAME) hold]
set reports $::env(REPORTS_DIR)
set spef $::env(RESULTS_DIR)/closure_eco.spef

set_propagated_clock [all_clocks]
# Nets that the resizer changes get the placement estimate; every other net
# keeps its extracted wires.
estimate_parasitics -placement
kdet_eco_extract $spef
kdet_eco_report "closure ECO, before"

set setup_miss [expr {min([kdet_eco_worst slow max], [kdet_eco_worst fast max]) < $setup_margin}]
set hold_miss [expr {min([kdet_eco_worst slow min], [kdet_eco_worst fast min]) < $hold_margin}]
set slew_miss [expr {[sta::max_slew_violation_count] > 0}]
puts "closure ECO: setup below margin $setup_miss, hold below margin $hold_miss, slew violations [sta::max_slew_violation_count]"

if {$setup_miss || $hold_miss || $slew_miss} {
    kdet_eco_snapshot
    remove_fillers
    global_route -start_incremental
    if {$slew_miss} {
        repair_design -slew_margin 30 -cap_margin 20
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    if {$hold_miss} {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
    }
    kdet_eco_place
    set violations [kdet_eco_route $reports]
    set faults [kdet_eco_close $reports]
    kdet_eco_changes
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    kdet_eco_extract $spef
    kdet_eco_report "closure ECO, after"
    puts "closure ECO: [sta::max_slew_violation_count] slew violations after"
    if {$violations || $faults} {
        file delete $::env(RESULTS_DIR)/6_1_fill.odb
        error "closure_eco.tcl: the ECO route is not clean ($violations router violations, $faults other faults)"
    }
} else {
    puts "closure ECO: every margin met, no change"
}
file delete $spef
