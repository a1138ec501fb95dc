# Figures of a placed level for runs/

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KDET_CHECK_ODB)
read_sdc $::env(KDET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slack
proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts "setup (slow): WNS [ps [sta::worst_slack_scene $slow max]] ps, TNS [ps [sta::total_negative_slack_scene_cmd $slow max]] ps"
puts "hold (fast): WNS [ps [sta::worst_slack_scene $fast min]] ps, TNS [ps [sta::total_negative_slack_scene_cmd $fast min]] ps"
puts "hold (slow): WNS [ps [sta::worst_slack_scene $slow min]] ps"

# failing endpoints by module, the module being the endpoint's path less its
# register and pin
proc module_of {pin} {
    set parts [split $pin /]
    if {[llength $parts] < 3} {
        return "(top)"
    }
    return [join [lrange $parts 0 end-2] /]
}

proc start_of {path} {
    # With ideal clocks a path begins at the clock port, then the register.
    set pins [[$path path] pins]
    set start [get_full_name [lindex $pins end]]
    if {[string first / $start] < 0 && [llength $pins] > 1} {
        set start [get_full_name [lindex $pins end-1]]
    }
    return $start
}

set by_module {}
foreach path [find_timing_paths -scene slow -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set module [module_of [get_full_name [$path pin]]]
    set slack [$path slack]
    if {![dict exists $by_module $module]} {
        dict set by_module $module [list 0 0.0]
    }
    lassign [dict get $by_module $module] count worst
    dict set by_module $module [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
puts "failing endpoints by module (count, worst ps):"
foreach {module figures} [lsort -stride 2 -real -index {1 1} $by_module] {
    lassign $figures count worst
    puts [format "  %-50s %6d %8s" $module $count [ps $worst]]
}

# worst paths, one for each pair of start and end modules
puts "worst paths (slack, depth, start, end):"
set seen {}
foreach path [find_timing_paths -scene slow -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set start [start_of $path]
    set end [get_full_name [$path pin]]
    set key "[module_of $start] > [module_of $end]"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    puts [format "  %8s ps %4d  %s  ->  %s" [ps [$path slack]] [llength [[$path path] pins]] $start $end]
    if {[dict size $seen] >= 15} break
}

# area, utilization and threshold voltages
set cell_area 0.0
set macro_area 0.0
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "threshold voltage: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts SL] / $cells}]]
