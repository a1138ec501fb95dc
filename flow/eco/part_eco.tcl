# Half step for users with a large diagonal reciprocal, on the routed partition

source [file join [file dirname [info script]] open_base.tcl]

source [file join [file dirname [info script]] eco_common.tcl]

estimate_parasitics -placement
kdet_eco_read_spef $::env(KDET_ECO_BASE)/6_final.spef
kdet_eco_report before
kdet_eco_snapshot
set block [ord::get_db_block]

# Registers by their RTL names, the odb's escapes taken off. g_q and step
# are shared by all users, so one set of gates feeds every w_word.
set w_word [dict create]
set g_q [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_richardson/g_user\[(\d+)\]\.w_word\[(\d+)\]\$} $name -> user bit]} {
        dict lappend w_word $bit $inst
    } elseif {[regexp {^u_richardson/g_q\[(1[45])\]\$} $name -> bit]} {
        dict set g_q $bit $inst
    }
}
if {[dict size $w_word] != 8 || [dict size $g_q] != 2} {
    error "part_eco.tcl: found [dict size $w_word] w_word bits and [dict size $g_q] of g_q\[15:14\]"
}

# step[k] as the w_word D pins see it, true polarity
set step_net [dict create]
set step_register [dict create]
set old_d_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
    set flops [dict get $w_word $bit]
    if {[llength $flops] != 8} {
        error "part_eco.tcl: w_word\[$bit\] has [llength $flops] users"
    }
    foreach flop $flops {
        set net [[$flop findITerm D] getNet]
        lassign [kdet_eco_register_source $net] source inverted
        if {$inverted} {
            error "part_eco.tcl: [$flop getName] loads an inverted step bit"
        }
        if {![dict exists $step_register $bit]} {
            dict set step_register $bit $source
            dict set step_net $bit $net
        } elseif {[dict get $step_register $bit] ne $source} {
            error "part_eco.tcl: w_word\[$bit\] loads [$source getName] and [[dict get $step_register $bit] getName]"
        }
        if {$net ni $old_d_nets} {
            lappend old_d_nets $net
        }
    }
}
if {[llength [lsort -unique [dict values $step_register]]] != 8} {
    error "part_eco.tcl: the eight w_word bits do not come from eight step registers"
}
puts "part_eco: step\[7:0\] from [join [lmap bit {7 6 5 4 3 2 1 0} {[dict get $step_register $bit] getName}] {, }]"

# hi = g_q[15] | g_q[14] = NAND of the two QN outputs, and lo = AND of them
set half_nets {}
foreach bit {15 14} {
    set flop [dict get $g_q $bit]
    set qn [$flop findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
        error "part_eco.tcl: [$flop getName] has no QN net"
    }
    lappend half_nets [$qn getNet]
}

# New cells in the Vt of the registers they feed
set sample [lindex [dict get $w_word 0] 0]
regexp {_ASAP7_75t_(\w+)$} [[$sample getMaster] getName] -> vt
set db [ord::get_db]
set new_cells {}
set new_nets {}

proc add_cell {master_name name pins} {
    upvar block block db db new_cells new_cells vt vt
    set master [$db findMaster ${master_name}_ASAP7_75t_$vt]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "part_eco.tcl: cannot add $master_name as $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    return $inst
}

proc add_net {name} {
    upvar block block new_nets new_nets
    if {[$block findNet $name] ne "NULL"} {
        error "part_eco.tcl: net $name exists"
    }
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
    return $net
}

# the router told which nets change from here on (the routing layers and
# adjustments came with the floorplan and are in the database)
global_route -start_incremental

set hi [add_net u_richardson/eco_half_step]
set lo [add_net u_richardson/eco_full_step]
add_cell NAND2x2 u_richardson/eco_half_step_or [list A [lindex $half_nets 0] B [lindex $half_nets 1] Y $hi]
add_cell AND2x2 u_richardson/eco_full_step_and [list A [lindex $half_nets 0] B [lindex $half_nets 1] Y $lo]

# w = hi ? {0, step[7:1]} : step
for {set bit 0} {$bit < 8} {incr bit} {
    set applied [add_net u_richardson/eco_applied_step_$bit]
    if {$bit < 7} {
        add_cell AO22x2 u_richardson/eco_step_mux_$bit [list A1 $hi A2 [dict get $step_net [expr {$bit + 1}]] \
            B1 $lo B2 [dict get $step_net $bit] Y $applied]
    } else {
        add_cell AND2x2 u_richardson/eco_step_mux_$bit [list A [dict get $step_net $bit] B $lo Y $applied]
    }
    foreach flop [dict get $w_word $bit] {
        set d [$flop findITerm D]
        $d disconnect
        $d connect $applied
    }
}

# Buffers left with no load, on old D nets that the muxes do not read
set removed {}
foreach net $old_d_nets {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
        set source [[$driver findITerm A] getNet]
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $source
    }
}

# Placement
# Each gate starts at the mean of the pins on its output, the shared pair
# then at the mean of the muxes, and only the new cells may move.
proc load_center {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[$iterm getInst] isPlaced]} continue
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach inst [lreverse $new_cells] {
    set output [[$inst findITerm Y] getNet]
    lassign [load_center $output] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The new gates lie between g_q, clocked at every cycle, and the users'
# gated w_word registers, two gates from g_q against none for d_word beside
# them. Hold at their D pins is reported here; the resizer does not run, since
# with the base's extraction loaded it stops on EST-0104 (inconsistent
# parasitics state).
kdet_eco_report "with the new gates"
set w_report [catch {
    set w_pins {}
    foreach bit [dict keys $w_word] {
        foreach flop [dict get $w_word $bit] {
            lappend w_pins [get_pins -of_objects [get_cells [string map {\\ {}} [$flop getName]]] -filter "lib_pin_name == D"]
        }
    }
    report_checks -path_delay min -to $w_pins -scene fast -format end -group_path_count 8
} message]
if {$w_report} {
    puts "part_eco: no hold report of the w_word pins: $message"
}
# Slew margin for the new route. Every signal net is routed again on the
# base's guides, and in ECO 02 the net u_post_detection/net8112 (BUFx10, 104
# loads, 102 um) went from 312.7 ps of slew at FF in the base to 350.1 ps
# (limit 320). A net whose worst load reads over the margin on the base's
# extraction gets a buffer of its driver's size, placed at the mean of the
# loads farthest from the driver, which takes over that half of the loads.
set slew_margin 290.0
set slew_split {}
proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]
    foreach candidate [list [string map {\\ {}} $name] $name] {
        set pin [sta::find_pin "$candidate/[[$iterm getMTerm] getName]"]
        if {$pin ni {"" NULL}} {
            return $pin
        }
    }
    error "part_eco.tcl: no timing pin for $name/[[$iterm getMTerm] getName]"
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 8} continue
    set worst 0.0
    foreach iterm $loads {
        set pin [sta_pin $iterm]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst > $slew_margin} {
        lappend slew_split [list $net $driver $loads $worst]
    }
}
set split_index 0
foreach entry $slew_split {
    lassign $entry net driver loads worst
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} {
        set master [$db findMaster BUFx10_ASAP7_75t_$vt]
    }
    lassign [[$driver getInst] getLocation] dx dy
    set ranked [lsort -integer -index 0 [lmap iterm $loads {
        set box [[$iterm getInst] getBBox]
        list [expr {abs([$box xMin] - $dx) + abs([$box yMin] - $dy)}] $iterm
    }]]
    set far [lmap item [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $item 1}]
    set far_net [add_net "[$net getName]_eco_slew"]
    set buffer [odb::dbInst_create $block $master "eco_slew_buffer_$split_index"]
    incr split_index
    lappend new_cells $buffer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    lassign [load_center $far_net] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "part_eco: slew [format %.1f $worst] ps on [$net getName] ([llength $loads] loads): [$buffer getName] [$master getName] takes [llength $far]"
}
kdet_eco_report "with the slew buffers"

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $::kdet_eco::cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend added $inst
    }
}
# All fill goes, and comes back after the route (kdet_eco_close): with fill
# cleared only around the new cells, the legalizer could not place the two
# slew buffers (BUFx10) of ECO 03's first start (DPL-0036 on two fillers).
# Sign-off's [frozen] does not count fill.
remove_fillers
puts "part_eco: [llength $added] cells to place, all fill removed"
kdet_eco_place
set violations [kdet_eco_route $::env(REPORTS_DIR)]
set faults [kdet_eco_close $::env(REPORTS_DIR)]

# results, as the flow's final report writes them; the database first, so
# that an hour of routing is never lost to a later step
write_db $::env(RESULTS_DIR)/6_final.odb
kdet_eco_changes
puts "part_eco: removed buffers: [join $removed { }]"
puts "part_eco: [llength $new_cells] cells: [lmap inst $new_cells {[$inst getMaster] getName}]"
puts "part_eco: detailed route $violations violations"
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

kdet_eco_extract $::env(RESULTS_DIR)/6_final.spef
kdet_eco_report after

if {$violations || $faults} {
    error "part_eco.tcl: the ECO route is not clean"
}
