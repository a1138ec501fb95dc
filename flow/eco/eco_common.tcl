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

# The register that a net carries, and the inversions on the way. The
# scan flops have only QN.
proc kdet_eco_register_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "kdet_eco_register_source: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[regexp {^(SDFH|DFFH)} $master]} {
            if {$pin eq "QN"} {
                incr inversions
            }
            return [list $inst [expr {$inversions % 2}]]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "kdet_eco_register_source: [$net getName] comes from $master [$inst getName], not a register"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "kdet_eco_register_source: no register within 32 cells of [$net getName]"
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
proc kdet_eco_route {reports {only {}}} {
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
        if {[llength $only] && [$net getName] ni $only} continue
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

# Router stubs that the GDS loses. The detailed router may end a path
# with a point of zero extension 3 nm past the previous one, in line with
# it; KLayout's DEF reader, which writes the flow's GDS, joins such a path
# and drops the 6 nm of the previous segment's extension that lies beyond
# the stub, so sign-off's LVS found 11 shapes of the database missing from
# kdet_top 15's first GDS (M2 at 56.994, 240.957 um and ten more). The stub
# adds no metal (it lies inside that extension), so each one within 9 nm
# of its previous point is taken out of the wire: the routed database is
# written as DEF, the stubs are found in it, and each changed net's wire is
# encoded anew from its edited statement. Returns the number of stubs.
proc kdet_eco_stubs {folder} {
    set in [file join $folder route_stubs_in.def]
    set out [file join $folder route_stubs_out.def]
    write_def $in
    set stream [open $in]
    set text [read $stream]
    close $stream
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} {
        error "kdet_eco_stubs: no NETS section in $in"
    }
    # the header up to the units, and the vias that the wires name
    set header [string range $text 0 [expr {[string first "\nDIEAREA " $text]}]]
    set vias_start [string first "\nVIAS " $text]
    if {$vias_start >= 0} {
        append header [string range $text [expr {$vias_start + 1}] [expr {[string first "\nEND VIAS" $text] + 9}]]
    }
    set nets [string range $text [expr {[string first "\n" $text [expr {$start + 1}]] + 1}] $end]
    set changed {}
    set wires {}
    set count 0
    foreach statement [split [string map [list "\n    - " "\x01    - "] $nets] \x01] {
        if {[string first " 0 )" $statement] < 0} continue
        set flat [string map [list "\n" " "] $statement]
        set new $flat
        # ( x1 y1 ) ( x2 y2 0 ) at a path's end, one coordinate shared
        foreach {match x1 y1 x2 y2} [regexp -all -inline {\(\s+(\S+)\s+(\S+)\s+\)\s+\(\s+(\S+)\s+(\S+)\s+0\s+\)(?=\s+NEW\s|\s*;)} $flat] {
            set drop 0
            if {$y2 eq "*" && [string is integer -strict $x1] && [string is integer -strict $x2] && abs($x2 - $x1) <= 9} {
                set drop 1
            } elseif {$x2 eq "*" && [string is integer -strict $y1] && [string is integer -strict $y2] && abs($y2 - $y1) <= 9} {
                set drop 1
            }
            if {$drop} {
                set new [string map [list $match "( $x1 $y1 )"] $new]
                incr count
            }
        }
        if {$new ne $flat} {
            lappend changed $new
            regexp {^\s*- (\S+)} $new -> name
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                error "kdet_eco_stubs: no wire of net $name"
            }
            lappend wires $net
        }
    }
    file delete $in
    if {![llength $changed]} {
        return 0
    }
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach statement $changed net $wires {
        odb::dbWire_destroy [$net getWire]
        kdet_eco_encode $net $statement $block $tech
    }
    return $count
}

# The wiring of one DEF net statement, written into the net's new wire:
# ROUTED and NEW paths, points with "*" and an optional extension, patches
# (RECT) and vias of the technology or the block. Anything else stops the
# script.
proc kdet_eco_encode {net statement block tech} {
    set routing [string range $statement [string first "+ ROUTED " $statement] end]
    set routing [string trimright [string trim $routing] " ;"]
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $routing]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x ""
    set y ""
    set i 0
    set n [llength $tokens]
    while {$i < $n} {
        set token [lindex $tokens $i]
        if {$token eq "+"} {
            incr i
            if {[lindex $tokens $i] ne "ROUTED"} {
                error "kdet_eco_stubs: [$net getName]: + [lindex $tokens $i] in its wiring"
            }
            incr i
            set layer [$tech findLayer [lindex $tokens $i]]
            $encoder newPath $layer ROUTED
            incr i
        } elseif {$token eq "NEW"} {
            incr i
            set layer [$tech findLayer [lindex $tokens $i]]
            if {$layer eq "NULL"} {
                error "kdet_eco_stubs: [$net getName]: no layer [lindex $tokens $i]"
            }
            $encoder newPath $layer ROUTED
            incr i
        } elseif {$token eq "RECT"} {
            # a patch, its corners relative to the last point
            set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
            if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
                error "kdet_eco_stubs: [$net getName]: RECT without its box"
            }
            $encoder addRect {*}$values
            incr i 7
        } elseif {$token eq "("} {
            set values {}
            incr i
            while {[lindex $tokens $i] ne ")"} {
                lappend values [lindex $tokens $i]
                incr i
            }
            incr i
            lassign $values px py ext
            if {$px ne "*"} { set x $px }
            if {$py ne "*"} { set y $py }
            if {[llength $values] == 3} {
                $encoder addPoint $x $y $ext
            } elseif {[llength $values] == 2} {
                $encoder addPoint $x $y
            } else {
                error "kdet_eco_stubs: [$net getName]: point ( $values )"
            }
        } else {
            set via [$tech findVia $token]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia $token]
                if {$via eq "NULL"} {
                    error "kdet_eco_stubs: [$net getName]: unknown item $token in its wiring"
                }
                $encoder addVia $via
            }
            incr i
        }
    }
    $encoder end
}
