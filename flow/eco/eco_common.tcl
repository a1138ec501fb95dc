# Steps of an ECO on a routed database (part_eco.tcl). What the procedures
# share lives in the ::kdet_eco namespace, since the flow may source a script
# inside a procedure.

namespace eval kdet_eco {
    variable cells [dict create]
    variable wires [dict create]
    variable pins [dict create]
    variable extracted 0
}

proc kdet_eco_ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# setup and hold at both of the flow's corners
proc kdet_eco_report {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts "$label ($corner): setup WNS [kdet_eco_ps [sta::worst_slack_scene $scene max]] ps,\
            TNS [kdet_eco_ps [sta::total_negative_slack_scene_cmd $scene max]] ps;\
            hold WNS [kdet_eco_ps [sta::worst_slack_scene $scene min]] ps,\
            TNS [kdet_eco_ps [sta::total_negative_slack_scene_cmd $scene min]] ps"
    }
}

proc kdet_eco_worst {corner min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12}]
}

# One extraction serves both corners, as in the partition's views; it is
# written and read back, or the slow corner sees no wires.
proc kdet_eco_read_spef {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc kdet_eco_extract {spef} {
    if {!$::kdet_eco::extracted} {
        define_process_corner -ext_model_index 0 X
        set ::kdet_eco::extracted 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
    kdet_eco_read_spef $spef
}

# every cell's place and master, every net's wire and pins, before the ECO
proc kdet_eco_snapshot {} {
    set block [ord::get_db_block]
    set ::kdet_eco::cells [dict create]
    set ::kdet_eco::wires [dict create]
    set ::kdet_eco::pins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        dict set ::kdet_eco::cells [$inst getName] [list [$box xMin] [$box yMin] [[$inst getMaster] getName]]
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set ::kdet_eco::wires [$net getName] "[$wire length] [$wire count]"
        }
        dict set ::kdet_eco::pins [$net getName] [kdet_eco_net_pins $net]
    }
}

proc kdet_eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# cells that are new, moved or resized since the snapshot
proc kdet_eco_changed_cells {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {![dict exists $::kdet_eco::cells $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $::kdet_eco::cells $name] x y master
        set box [$inst getBBox]
        if {[$box xMin] != $x || [$box yMin] != $y || [[$inst getMaster] getName] ne $master} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalize with every cell that the ECO left alone locked, so that only new
# and resized cells move; then unlock them again.
proc kdet_eco_place {} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $::kdet_eco::cells $name]} continue
        if {[[$inst getMaster] getName] ne [lindex [dict get $::kdet_eco::cells $name] 2]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Routing after the edits. The global router routes the nets whose pins
# changed again. The detailed router then routes every signal and clock net
# anew on the guides, as the flow's own detailed route does: left with the
# wires of the nets that did not change, it routed them all again over
# their own wires and stood at 760,415 violations a third of the way
# through, twice, on kdet_part 09 (with the old guides kept and with only
# the changed nets' guides). A pin left without an access point (DRT-1231)
# gets its net's wires removed and the router runs again. Returns the
# router's violations.
proc kdet_eco_route {reports} {
    set block [ord::get_db_block]
    set changed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $::kdet_eco::pins $name] || [dict get $::kdet_eco::pins $name] ne [kdet_eco_net_pins $net]} {
            incr changed
        }
    }
    puts "kdet_eco: $changed nets with other pins than before"
    global_route -end_incremental -allow_congestion
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "kdet_eco: wires of $rerouted nets removed for the detailed route"

    set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$round == 3 || ![llength $pins]} {
            error "kdet_eco: detailed_route: $message"
        }
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
            puts "kdet_eco: $pin without access, its net [[$iterm getNet] getName] routed again"
            odb::dbWire_destroy [[$iterm getNet] getWire]
        }
    }
    return [drt::detailed_route_num_drvs]
}

# fill, supplies and the router's own checks; returns the number of faults
proc kdet_eco_close {reports} {
    filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    set antennas [check_antennas -report_file $reports/eco_antennas.log]
    set routed [design_is_routed -verbose]
    puts "kdet_eco: $antennas antenna violations, routed $routed"
    return [expr {$antennas + !$routed}]
}

# what changed against the snapshot, as sign-off's frozen figures count it
proc kdet_eco_changes {} {
    set block [ord::get_db_block]
    set added 0
    set moved 0
    set resized 0
    set kept 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        if {![dict exists $::kdet_eco::cells $name]} {
            incr added
            continue
        }
        incr kept
        lassign [dict get $::kdet_eco::cells $name] x y master
        set box [$inst getBBox]
        if {[$box xMin] != $x || [$box yMin] != $y} {
            incr moved
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
    }
    set changed_wires 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $::kdet_eco::wires $name] || [dict get $::kdet_eco::wires $name] ne "[$wire length] [$wire count]"} {
            incr changed_wires
        }
    }
    puts "kdet_eco: cells added $added, moved $moved, resized $resized,\
        removed [expr {[dict size $::kdet_eco::cells] - $kept}]; $changed_wires nets with other wires than before"
}
