# ECO on the routed level: the last slew, hold and setup misses, repaired on
# extracted wires, then placed and routed again
#
# Runs after detailed routing, before fill. Only new and resized cells move;
# every other cell stays where it was routed. Repair inside an incremental
# global route legalized after every move and took minutes an iteration at
# the top, so the level is routed again once the repairs are made.

proc kdet_eco_figures {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
        $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $cap]
    return [list $setup $hold $slew $cap]
}

# The extraction is written out and read back, so that both corners get it,
# as in the flow's final report.
proc kdet_eco_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_eco.spef
    read_spef $::env(RESULTS_DIR)/5_eco.spef
}

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
kdet_eco_extract
lassign [kdet_eco_figures before] setup hold slew cap
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0} {
    puts "eco: nothing to repair"
    return
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# slew and load keep a fifth of their limits in hand, as at the top
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing_helper -hold
repair_timing_helper -setup

# only new and resized cells are legalized
set changed 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {[dict exists $before $name]} {
        incr changed
    } else {
        incr added
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect
puts "eco: $added cells added, $changed resized"

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# every signal wire goes, the new guides stay
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
kdet_eco_extract
kdet_eco_figures after
