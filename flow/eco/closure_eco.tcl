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
    set stubs [kdet_eco_stubs $::env(RESULTS_DIR)]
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
