# Closure ECO on the routed top, in the flow's final stage
# (POST_DENSITY_FILL_TCL, after flow/eco/eco_common.tcl as PRE_DENSITY_FILL_TCL)
#
# The routed database is extracted and timed at both of the flow's corners in
# the flow's mode. Each endpoint whose hold slack on the extraction is below
# the target gets a hold buffer in front of its pin, one a round, as long as
# its setup slack keeps the setup floor; a register clock pin whose slew at
# the slow corner is over the clock ceiling moves to a nearer leaf of the
# same root, and a clock net whose sinks are still over it gets a stronger
# driver. Only the
# new and resized cells are legalized, with every other cell locked, and
# every signal and clock net is then routed anew on the guides
# (kdet_eco_route). A level that needs nothing is left as it is. The stage
# writes 6_1_fill.odb, from which the final report writes 6_final.
#
# Why: in kdet_top 13 the flow's repair after global routing read hold
# +5.2 ps, and sign-off read -12.5 ps at the fast corner on 104 endpoints,
# where a leaf's clock wire came out longer than the flow's estimate; two
# clock pins read 92.5 ps of slew at the typical corner against 60. With a
# target of 10 ps, kdet_top 14 read -2.3 ps at sign-off on one ring SRAM
# address pin, left at +10 ps before the new route, so the target is now
# 15 ps, and 25 ps at a macro's pins.

set kdet_closure [dict create \
    setup_target 10.0 \
    swap_hold_floor 10.0 \
    setup_rounds 4 \
    hold_target 15.0 \
    macro_hold_target 25.0 \
    setup_floor 10.0 \
    rounds 6 \
    hold_cell BUFx2_ASAP7_75t_R \
    clock_slew_ceiling 80.0]

proc kdet_closure_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# The odb instance and terminal of an STA pin; ports give none.
proc kdet_closure_iterm {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
        return NULL
    }
    set db_inst [sta::sta_to_db_inst $inst]
    return [$db_inst findITerm [get_property $pin lib_pin_name]]
}

# A buffer in front of one load terminal, placed on it; returns the buffer.
proc kdet_closure_buffer {iterm cell index} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "closure_eco.tcl: no master $cell"
    }
    set net [$iterm getNet]
    set name "closure_hold_$index"
    if {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
        error "closure_eco.tcl: $name exists"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    # on the pin, which for a macro is on its edge; the legalizer moves it
    # to the nearest free site
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $iterm connect $new_net
    return $buffer
}

proc kdet_closure_unbuffer {buffer iterm} {
    set net [[$buffer findITerm A] getNet]
    set new_net [[$buffer findITerm Y] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    $iterm connect $net
}

# Hold: the endpoints under the target, worst first, one buffer each a round.
# Returns the number of buffers kept.
proc kdet_closure_hold {settings} {
    set target [dict get $settings hold_target]
    set macro_target [dict get $settings macro_hold_target]
    set floor [dict get $settings setup_floor]
    set cell [dict get $settings hold_cell]
    set added 0
    set refused [dict create]
    for {set round 1} {$round <= [dict get $settings rounds]} {incr round} {
        # find_timing_paths and get_property take and give the SDC's unit
        # (ps); a path end's slack is in seconds
        set ends [find_timing_paths -path_delay min -slack_max [expr {max($target, $macro_target)}] \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set pins {}
        foreach path_end $ends {
            lappend pins [list [$path_end pin] [kdet_closure_ps [$path_end slack]]]
        }
        puts "closure ECO: hold round $round, [llength $pins] endpoints under [expr {max($target, $macro_target)}] ps (the target is $target ps, $macro_target at macros)"
        if {![llength $pins]} break
        set inserted 0
        foreach entry $pins {
            lassign $entry pin slack
            set name [get_full_name $pin]
            if {[dict exists $refused $name]} continue
            set iterm [kdet_closure_iterm $pin]
            if {$iterm eq "NULL"} {
                if {$slack < $target} {
                    dict set refused $name "a port ([format %.1f $slack] ps)"
                }
                continue
            }
            # a macro's pin is at the end of a long wire, whose new route
            # moved hold most (kdet_top 14: 12 ps at a ring SRAM's address)
            set wanted [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_target : $target}]
            if {$slack >= $wanted} continue
            set buffer [kdet_closure_buffer $iterm $cell $added]
            set setup [get_property $pin slack_max]
            if {$setup < $floor} {
                kdet_closure_unbuffer $buffer $iterm
                dict set refused $name "setup would be [format %.1f $setup] ps (hold [format %.1f $slack] ps)"
                continue
            }
            incr added
            incr inserted
        }
        puts "closure ECO: hold round $round, $inserted buffers"
        if {!$inserted} break
    }
    dict for {name reason} $refused {
        puts "closure ECO: no hold buffer at $name: $reason"
    }
    return $added
}

# The clock tree's root of a leaf buffer: up through the tree builder's
# buffers (clkbuf_*) to the first cell that is not one of them (a clock
# gate, a tap of the top's trunk) or a port. The trunk and its taps are
# buffers too, so a root found through every buffer would be the clock
# port, and a sink could move to a tap of another latency (kdet_top 15's
# first closure moved u_port0/llr_valid from the leaf of one region's tap
# to another's).
proc kdet_closure_clock_root {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]
            || ![string match clkbuf_* [$driver getName]]} {
            return [$net getName]
        }
        set inst $driver
    }
    return ""
}

# Clock slew at a sink far from its leaf: in kdet_top 13 and 14 the leaf
# of u_tables/u_gram/column[16][11] stood 25 um away on the far side of the
# staging SRAM, its wire ran round the macro (over 100 um on M2 to M4), and
# the sink read 92.5 and 95.9 ps at TT; a larger leaf driver did not help.
# A register clock pin over the ceiling at the slow corner moves to the
# nearest leaf of the same root (the same clock gate or tap, through the
# tree builder's buffers only) whose driver is nearer, with no macro in the box between
# them. Returns the clock nets that lost or gained a sink.
proc kdet_closure_clock_sinks {settings} {
    set ceiling [dict get $settings clock_slew_ceiling]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    # leaf buffers by root
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[[$iterm getInst] getMaster] isSequential]} {
                incr sinks
            }
        }
        if {$driver eq "" || !$sinks || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set root [kdet_closure_clock_root $driver]
        if {$root ne ""} {
            dict lappend leaves $root [list $net $driver]
        }
    }
    set moved_nets {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $ceiling} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} continue
        set root [kdet_closure_clock_root $driver]
        if {$root eq "" || ![dict exists $leaves $root]} {
            puts "closure ECO: clock pin [get_full_name $pin] at [format %.1f $slew] ps: no root found"
            continue
        }
        lassign [[$iterm getInst] getLocation] sx sy
        lassign [$driver getLocation] x y
        set best ""
        set best_distance [expr {abs($x - $sx) + abs($y - $sy)}]
        foreach candidate [dict get $leaves $root] {
            lassign $candidate other_net other_driver
            if {$other_net eq $net} continue
            lassign [$other_driver getLocation] cx cy
            set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
            if {$distance >= $best_distance} continue
            set blocked 0
            foreach box $macros {
                if {[expr {min($cx, $sx)}] < [$box xMax] && [expr {max($cx, $sx)}] > [$box xMin]
                    && [expr {min($cy, $sy)}] < [$box yMax] && [expr {max($cy, $sy)}] > [$box yMin]} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "closure ECO: clock pin [get_full_name $pin] at [format %.1f $slew] ps: no nearer leaf of $root"
            continue
        }
        lassign $best other_net other_driver
        puts "closure ECO: clock pin [get_full_name $pin] at [format %.1f $slew] ps, from [$net getName] ([$driver getName]) to [$other_net getName] ([$other_driver getName], [format %.1f [expr {double($best_distance) / $dbu}]] um)"
        $iterm disconnect
        $iterm connect $other_net
        foreach touched [list $net $other_net] {
            if {$touched ni $moved_nets} {
                lappend moved_nets $touched
            }
        }
    }
    return $moved_nets
}

# Clock slew: a buffer on a clock net whose worst sink slew at the slow
# corner is over the ceiling takes the next size of its family. The limit,
# 60 ps, holds at the typical corner; the clock buffer's output slew is 1.46
# times as long at SS as at TT over its table (BUFx12, LVT, 23 to 92 fF), so
# 80 ps at SS stands for about 55 ps at TT.
proc kdet_closure_clock_slew {settings {skip {}}} {
    set ceiling [dict get $settings clock_slew_ceiling]
    set db [ord::get_db]
    set sizes {BUFx12 BUFx16f BUFx24}
    set worst_of [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $ceiling} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {$net in $skip} continue
        if {![dict exists $worst_of $net] || [dict get $worst_of $net] < $slew} {
            dict set worst_of $net $slew
        }
    }
    set resized 0
    dict for {net worst} $worst_of {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            puts "closure ECO: clock net [$net getName] at [format %.1f $worst] ps has no driving cell"
            continue
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUFx\w+?)_ASAP7_75t_(\w+)$} $master -> size vt]} {
            puts "closure ECO: clock net [$net getName] at [format %.1f $worst] ps, driver $master not resized"
            continue
        }
        set index [lsearch $sizes $size]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            puts "closure ECO: clock net [$net getName] at [format %.1f $worst] ps, driver $master has no larger size"
            continue
        }
        set bigger [$db findMaster [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
        puts "closure ECO: clock net [$net getName] at [format %.1f $worst] ps, [$driver getName] $master to [$bigger getName]"
        $driver swapMaster $bigger
        incr resized
    }
    return $resized
}

# Setup margin for the new route: the route moves setup a few ps either way
# (in kdet_top 15's first closure, u_merge/side_next[8] went from +0.5 to
# -3.5 ps on the flow's extraction, with no edit on its path). Before the
# route, each endpoint under the setup target at the slow corner has the
# cells of its worst path swapped to SLVT, one at a time, worst stage first:
# the footprints and pins are the same. A swap is kept if the endpoint gains
# and hold through the cell stays over the hold floor at every corner; hold
# buffers and cells of the clock network are left alone (the second closure
# swapped a tap's delay buffer, and the session then read -819.6 ps where
# the final report read 0 ps). Returns the number of swaps.
proc kdet_closure_setup {settings} {
    set target [dict get $settings setup_target]
    set hold_floor [dict get $settings swap_hold_floor]
    set db [ord::get_db]
    set swapped 0
    set tried [dict create]
    for {set round 1} {$round <= [dict get $settings setup_rounds]} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $target \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        puts "closure ECO: setup round $round, [llength $ends] endpoints under $target ps"
        if {![llength $ends]} break
        # path ends go stale once a cell is swapped (OpenSTA stopped on a
        # vertex table in the sixth closure's first start), so each endpoint
        # is looked up again by name
        set names [lmap path_end $ends {get_full_name [$path_end pin]}]
        set gained 0
        foreach end_name $names {
            set end_pin [sta::find_pin $end_name]
            if {$end_pin in {"" NULL}} {
                error "closure_eco.tcl: no pin $end_name"
            }
            set path_end [lindex [find_timing_paths -path_delay max -to $end_pin -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path_end eq ""} continue
            set slack [kdet_closure_ps [$path_end slack]]
            if {$slack >= $target} continue
            # the path's cells with their stage delays, worst first
            set stages {}
            set previous ""
            foreach pin [[$path_end path] pins] {
                if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" && $previous ne ""} {
                    lappend stages [list [expr {[get_property $pin arrival_max_rise] - [get_property $previous arrival_max_rise]}] $pin]
                }
                set previous $pin
            }
            foreach stage [lsort -real -decreasing -index 0 $stages] {
                set pin [lindex $stage 1]
                set db_inst [sta::sta_to_db_inst [$pin instance]]
                set name [$db_inst getName]
                if {[dict exists $tried $name] || [string match closure_hold_* $name]} continue
                # a path's pins begin at the clock's source: no cell of the
                # clock network is swapped
                set on_clock 0
                foreach iterm [$db_inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                        set on_clock 1
                    }
                }
                if {$on_clock} continue
                dict set tried $name 1
                set master [$db_inst getMaster]
                if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} continue
                set faster [$db findMaster ${base}_ASAP7_75t_SL]
                if {$faster eq "NULL"} continue
                $db_inst swapMaster $faster
                set new_slack [get_property $end_pin slack_max]
                set hold [get_property $pin slack_min]
                if {$new_slack <= $slack || $hold < $hold_floor} {
                    $db_inst swapMaster $master
                    continue
                }
                puts "closure ECO: setup at [get_full_name $end_pin] [format %.1f $slack] to [format %.1f $new_slack] ps, $name [$master getName] to [$faster getName] (hold through it [format %.1f $hold] ps)"
                lappend ::kdet_closure_swaps [list $db_inst $master]
                set slack $new_slack
                incr swapped
                incr gained
                if {$slack >= $target} break
            }
        }
        if {!$gained} break
    }
    return $swapped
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
proc kdet_closure_stubs {folder} {
    set in [file join $folder closure_stubs_in.def]
    set out [file join $folder closure_stubs_out.def]
    write_def $in
    set stream [open $in]
    set text [read $stream]
    close $stream
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} {
        error "closure_eco.tcl: no NETS section in $in"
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
                error "closure_eco.tcl: no wire of net $name"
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
        kdet_closure_encode $net $statement $block $tech
    }
    return $count
}

# The wiring of one DEF net statement, written into the net's new wire:
# ROUTED and NEW paths, points with "*" and an optional extension, patches
# (RECT) and vias of the technology or the block. Anything else stops the
# script.
proc kdet_closure_encode {net statement block tech} {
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
                error "closure_eco.tcl: [$net getName]: + [lindex $tokens $i] in its wiring"
            }
            incr i
            set layer [$tech findLayer [lindex $tokens $i]]
            $encoder newPath $layer ROUTED
            incr i
        } elseif {$token eq "NEW"} {
            incr i
            set layer [$tech findLayer [lindex $tokens $i]]
            if {$layer eq "NULL"} {
                error "closure_eco.tcl: [$net getName]: no layer [lindex $tokens $i]"
            }
            $encoder newPath $layer ROUTED
            incr i
        } elseif {$token eq "RECT"} {
            # a patch, its corners relative to the last point
            set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
            if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
                error "closure_eco.tcl: [$net getName]: RECT without its box"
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
                error "closure_eco.tcl: [$net getName]: point ( $values )"
            }
        } else {
            set via [$tech findVia $token]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia $token]
                if {$via eq "NULL"} {
                    error "closure_eco.tcl: [$net getName]: unknown item $token in its wiring"
                }
                $encoder addVia $via
            }
            incr i
        }
    }
    $encoder end
}

set reports $::env(REPORTS_DIR)
set spef $::env(RESULTS_DIR)/closure_eco.spef

set_propagated_clock [all_clocks]
# New nets get the placement estimate until they are routed; every other net
# keeps its extracted wires.
estimate_parasitics -placement
kdet_eco_extract $spef
kdet_eco_report "closure ECO, before"

kdet_eco_snapshot
global_route -start_incremental
set clock_nets [kdet_closure_clock_sinks $kdet_closure]
set resized [kdet_closure_clock_slew $kdet_closure $clock_nets]
set buffers [kdet_closure_hold $kdet_closure]
set ::kdet_closure_swaps {}
set swaps [kdet_closure_setup $kdet_closure]
kdet_eco_report "closure ECO, edited (new nets without wires)"
puts "closure ECO: $buffers hold buffers, $resized clock drivers resized, [llength $clock_nets] clock nets with sinks moved, $swaps cells swapped to SLVT"

if {$buffers || $resized || [llength $clock_nets] || $swaps} {
    # The final stage does not export FILL_CELLS, so the fill goes back with
    # the masters that the route stage placed.
    if {![info exists ::env(FILL_CELLS)]} {
        set fill_masters {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
                lappend fill_masters [$master getName]
            }
        }
        set ::env(FILL_CELLS) $fill_masters
        puts "closure ECO: fill cells $fill_masters"
    }
    remove_fillers
    kdet_eco_place
    set violations [kdet_eco_route $reports]
    set stubs [kdet_closure_stubs $::env(RESULTS_DIR)]
    puts "closure ECO: $stubs router stubs taken out"
    # the routed database first, so that the route is never lost to a later step
    orfs_write_db $::env(RESULTS_DIR)/closure_routed.odb
    set faults [kdet_eco_close $reports]
    file delete $::env(RESULTS_DIR)/closure_routed.odb
} else {
    global_route -end_incremental
    set violations 0
    set faults 0
}
# Nothing is written after the extraction: extract_parasitics takes the
# detailed router's patches out of the wires (sign-off's note on kdet_top 15's
# third closure, whose database was written again after the setup swaps and
# so lost every patch: 34,103 markers at sign-off's router check).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
kdet_eco_changes
kdet_eco_extract $spef
kdet_eco_report "closure ECO, after"
file delete $spef
if {$violations || $faults} {
    file delete $::env(RESULTS_DIR)/6_1_fill.odb
    error "closure_eco.tcl: the ECO route is not clean ($violations router violations, $faults other faults)"
}
