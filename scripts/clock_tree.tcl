# Clock tree of the session that flat_timing.tcl has loaded

proc late_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock (?:prop|ideal)\)} [$path tag]]} continue
        set arrival [$path arrival]
        if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
        }
    }
    $paths finish
    return $worst
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [ps [lindex $sorted 0]] [ps $mean] [ps [lindex $sorted end]] [ps [expr {[lindex $sorted end] - [lindex $sorted 0]}]]]
}

# arrivals, also where no slack was asked for
sta::worst_slack_cmd max

# Registers are the flops of every level. The SRAMs' clock pins are reported
# beside them, since the tree builder puts them on a tree of their own.
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [sta::get_name $clock]
    set groups [dict create]
    foreach pin [all_registers -clock $name -clock_pins] {
        set latency [late_latency $pin]
        if {$latency eq ""} continue
        set instance [$pin instance]
        if {[get_property $instance ref_name] in $::macro_cells} {
            dict lappend groups macros $latency
            continue
        }
        dict lappend groups registers $latency
        dict lappend groups [region $pin] $latency
    }
    if {![dict exists $groups registers]} {
        clock_problem "$name reaches no register"
        continue
    }
    dict for {group latencies} $groups {
        result clock $name $group {*}[statistics $latencies]
    }
}

# Cells of the tree: a built tree has buffers or inverters on the clock.
proc clock_pin {pin} {
    return [expr {![catch {sta::is_clock $pin} clocked] && $clocked}]
}

proc tree_pins {clock} {
    set pins {}
    set cells 0
    set pending {}
    foreach source [$clock sources] {
        lappend pending $source
        lappend pins $source
    }
    set seen [dict create]
    while {[llength $pending]} {
        set driver [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [expr {[$driver is_top_level_port] ? [[$driver term] net] : [$driver net]}]
        if {$net eq "NULL"} continue
        set loads [$net connected_pin_iterator]
        while {[$loads has_next]} {
            set load [$loads next]
            if {![$load is_leaf] || ![$load is_load] || [dict exists $seen $load]} continue
            dict set seen $load 1
            lappend pins $load
            set outputs [$load instance]
            set drivers [$outputs pin_iterator]
            set passes 0
            while {[$drivers has_next]} {
                set output [$drivers next]
                if {[$output is_driver] && [clock_pin $output] && ![dict exists $seen $output]} {
                    dict set seen $output 1
                    lappend pins $output
                    lappend pending $output
                    set passes 1
                }
            }
            $drivers finish
            set cell [$outputs liberty_cell]
            if {$passes && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                incr cells
            }
        }
        $loads finish
    }
    return [list $pins $cells]
}

proc pin_slew {pin} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew $edge max])}]
        }
    }
    return $worst
}

foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [sta::get_name $clock]
    lassign [tree_pins $clock] pins cells
    result tree $name [llength $pins] $cells
    if {$cells == 0} {
        clock_problem "$name has no buffer or inverter on its tree: the tree is not built"
    }
    if {![dict exists $::clock_path_limits $name]} {
        result slew_limit $name none
        continue
    }
    set limit [dict get $::clock_path_limits $name]
    set over 0
    set worst_pin ""
    set worst 0.0
    foreach pin $pins {
        set slew [pin_slew $pin]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    result slew_limit $name [ps $limit]
    result slew $name [ps $worst] $over [llength $pins] $worst_pin
}
