# Closure ECO on the routed top, in the flow's final stage
# (POST_DENSITY_FILL_TCL, after flow/eco/eco_common.tcl as PRE_DENSITY_FILL_TCL)
#
# The routed database is extracted and timed at both of the flow's corners in
# the flow's mode. Each endpoint whose hold slack on the extraction is below
# the target gets a hold buffer in front of its pin, one a round, as long as
# its setup slack keeps the setup floor; each clock net whose sinks' slew at
# the slow corner is over the clock ceiling gets a stronger driver. Only the
# new and resized cells are legalized, with every other cell locked, and
# every signal and clock net is then routed anew on the guides
# (kdet_eco_route). A level that needs nothing is left as it is. The stage
# writes 6_1_fill.odb, from which the final report writes 6_final.
#
# Why: in kdet_top 13 the flow's repair after global routing read hold
# +5.2 ps, and sign-off read -12.5 ps at the fast corner on 104 endpoints,
# where a leaf's clock wire came out longer than the flow's estimate; two
# clock pins read 92.5 ps of slew at the typical corner against 60.

set kdet_closure [dict create \
    hold_target 10.0 \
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
    set floor [dict get $settings setup_floor]
    set cell [dict get $settings hold_cell]
    set added 0
    set refused [dict create]
    for {set round 1} {$round <= [dict get $settings rounds]} {incr round} {
        # find_timing_paths and get_property take and give the SDC's unit
        # (ps); a path end's slack is in seconds
        set ends [find_timing_paths -path_delay min -slack_max $target \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set pins {}
        foreach path_end $ends {
            lappend pins [list [$path_end pin] [kdet_closure_ps [$path_end slack]]]
        }
        puts "closure ECO: hold round $round, [llength $pins] endpoints under $target ps"
        if {![llength $pins]} break
        set inserted 0
        foreach entry $pins {
            lassign $entry pin slack
            set name [get_full_name $pin]
            if {[dict exists $refused $name]} continue
            set iterm [kdet_closure_iterm $pin]
            if {$iterm eq "NULL"} {
                dict set refused $name "a port ([format %.1f $slack] ps)"
                continue
            }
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

# Clock slew: a buffer on a clock net whose worst sink slew at the slow
# corner is over the ceiling takes the next size of its family. The limit,
# 60 ps, holds at the typical corner; the clock buffer's output slew is 1.46
# times as long at SS as at TT over its table (BUFx12, LVT, 23 to 92 fF), so
# 80 ps at SS stands for about 55 ps at TT.
proc kdet_closure_clock_slew {settings} {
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
set resized [kdet_closure_clock_slew $kdet_closure]
set buffers [kdet_closure_hold $kdet_closure]
kdet_eco_report "closure ECO, edited (new nets without wires)"
puts "closure ECO: $buffers hold buffers, $resized clock drivers resized"

if {$buffers || $resized} {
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
    # the routed database first, so that the route is never lost to a later step
    orfs_write_db $::env(RESULTS_DIR)/closure_routed.odb
    set faults [kdet_eco_close $reports]
    file delete $::env(RESULTS_DIR)/closure_routed.odb
} else {
    global_route -end_incremental
    set violations 0
    set faults 0
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
kdet_eco_changes
kdet_eco_extract $spef
kdet_eco_report "closure ECO, after"
file delete $spef
if {$violations || $faults} {
    file delete $::env(RESULTS_DIR)/6_1_fill.odb
    error "closure_eco.tcl: the ECO route is not clean ($violations router violations, $faults other faults)"
}
