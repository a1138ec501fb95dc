# Floorplan and scan targets of a placed level, and the flow settings behind them

# make check-part, check-top and ci-flow run this in the level's ORFS
# environment, so the settings read here are the flow's own. A missing file
# or an item that cannot be read counts as a failure.

set passed 0
set failed 0

proc check {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "check_floorplan: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check "setting $name" 0 "not set in the flow"
        finish
    }
    return $::env($name)
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# database
set design [setting DESIGN_NAME]
set odb_file [setting KDET_CHECK_ODB]
if {![file exists $odb_file]} {
    check "database" 0 "$odb_file is missing"
    finish
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea]] die_west die_south die_east die_north
lassign [box_um [$block getCoreArea]] core_west core_south core_east core_north
set tolerance 0.1

# routing layers
set max_layer [expr {$design eq "kdet_part" ? "M6" : "M7"}]
check "routing layers" [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq $max_layer}] \
    "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], planned M2 to $max_layer"
set max_level [[[$block getTech] findLayer $max_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check "pin layers" [expr {[llength $high_pins] == 0}] "signal pins above $max_layer: [llength $high_pins] [lrange $high_pins 0 4]"

# scan
# Every register is a scan flop whose SE comes from the scan_en port through
# buffers only, and whose SI is connected.
proc driver_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set plain {}
set scan 0
set bad_enable {}
set open_input {}
set enable_ports {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDFH* $master]} {
        incr scan
        set enable_net [[$inst findITerm SE] getNet]
        if {![dict exists $enable_ports $enable_net]} {
            dict set enable_ports $enable_net [driver_port $enable_net]
        }
        if {[dict get $enable_ports $enable_net] ne "scan_en"} {
            lappend bad_enable [$inst getName]
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            lappend open_input [$inst getName]
        }
    }
}
set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
set slvt [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 100.0}]
check "threshold voltage" [expr {$cells > 0 && $slvt <= 25.0}] \
    "[format %.1f $slvt]% of $cells cells in SLVT, at most 25 (ASAP7_USE_VT [setting ASAP7_USE_VT])"
check "scan flops" [expr {$scan > 0 && [llength $plain] == 0}] "$scan scan flops, [llength $plain] others [lrange $plain 0 2]"
check "scan enable" [expr {$scan > 0 && [llength $bad_enable] == 0}] "SE not from scan_en: [llength $bad_enable] [lrange $bad_enable 0 2]"
check "scan input" [expr {$scan > 0 && [llength $open_input] == 0}] "SI open: [llength $open_input] [lrange $open_input 0 2]"

# chains
# Each chain of KDET_SCAN_CHAINS runs from its scan_in port, through buffers
# and from each QN to one SI, to its scan_out port. Every scan flop is on
# exactly one chain, and no chain ends on a synchronizer's first stage.
proc chain_next {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set on_chain [dict create]
set chain_problems {}
set chain_lengths {}
foreach spec [setting KDET_SCAN_CHAINS] {
    regexp {:([0-9,]+)$} $spec -> indices
    foreach index [split $indices ,] {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend chain_problems "no scan_in\[$index\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set last ""
        while 1 {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                lappend chain_problems "chain $index branches or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$index\]"} {
                    lappend chain_problems "chain $index ends at $item"
                }
                if {$last ne "" && [string match *stage1* [$last getName]]} {
                    lappend chain_problems "chain $index ends on [$last getName]"
                }
                break
            }
            if {[dict exists $on_chain [$item getName]]} {
                lappend chain_problems "chain $index meets [$item getName] a second time"
                break
            }
            dict set on_chain [$item getName] $index
            incr length
            set last $item
            set net [[$item findITerm QN] getNet]
        }
        lappend chain_lengths "$index:$length"
    }
}
# No chain of the level may be longer than KDET_SCAN_MAX_LENGTH, where set,
# so that the top's chains shift no longer than the partitions'.
if {[info exists ::env(KDET_SCAN_MAX_LENGTH)]} {
    set longest 0
    foreach entry $chain_lengths {
        set longest [expr {max($longest, [lindex [split $entry :] 1])}]
    }
    check "scan chain length" [expr {$longest > 0 && $longest <= $::env(KDET_SCAN_MAX_LENGTH)}] \
        "longest chain $longest flops, limit $::env(KDET_SCAN_MAX_LENGTH)"
}
set off_chain [expr {$scan - [dict size $on_chain]}]
check "scan chains" [expr {$scan > 0 && [llength $chain_problems] == 0 && $off_chain == 0}] \
    "lengths [join $chain_lengths {, }], $off_chain flops on no chain[expr {[llength $chain_problems] ? ", [join [lrange $chain_problems 0 2] {; }]" : ""}]"

# macros
# Each is placed and fixed, inside the core, on the manufacturing grid and
# clear of the others, with a hold-buffer strip in front of its pin edge and
# no cell row within its halo.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid [[$block getTech] getManufacturingGrid]
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        lappend blockages [box_um [$blockage getBBox]]
    }
}

proc pin_edge {inst} {
    # The kit's macros have every pin on the west edge of the master.
    set orient [$inst getOrient]
    return [expr {$orient in {MY R180} ? "east" : "west"}]
}

foreach inst $macros {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {$x0 >= $core_west - 1e-6 && $y0 >= $core_south - 1e-6 && $x1 <= $core_east + 1e-6 && $y1 <= $core_north + 1e-6}]
    lassign [$inst getOrigin] origin_x origin_y
    set on_grid [expr {$origin_x % $grid == 0 && $origin_y % $grid == 0}]
    set overlaps {}
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            lappend overlaps [$other getName]
        }
    }
    check "macro $name" [expr {$fixed && $inside && $on_grid && [llength $overlaps] == 0}] \
        "[$inst getPlacementStatus] [$inst getOrient] at ([format %.3f $x0] [format %.3f $y0]), inside $inside, on grid $on_grid, overlaps [llength $overlaps]"

    # A partition's pins are registered inside it, so only SRAMs need the strip.
    if {[[$inst getMaster] getName] ne "kdet_part"} {
        set edge [pin_edge $inst]
        set strip 0
        foreach box $blockages {
            lassign $box b0 c0 b1 c1
            set facing [expr {$edge eq "east" ? [near $b0 $x1 $tolerance] : [near $b1 $x0 $tolerance]}]
            if {$facing && $c0 <= $y0 + $tolerance && $c1 >= $y1 - $tolerance} {
                set strip 1
            }
        }
        check "keep-out $name" $strip "hold-buffer strip in front of the $edge pin edge"
    }

    set crowding 0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] r0 s0 r1 s1
        if {$r0 < $x1 + $halo_x - $tolerance && $r1 > $x0 - $halo_x + $tolerance && $s0 < $y1 + $halo_y - $tolerance && $s1 > $y0 - $halo_y + $tolerance} {
            incr crowding
        }
    }
    check "halo $name" [expr {$crowding == 0}] "rows within the $halo_x x $halo_y um halo: $crowding"
}

# pins by group, west to east along one edge
# Each group's pins lie on the edge, in the order given, and each group lies
# wholly east of the one before it.
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return ""
    }
    return [box_um [[lindex [$bterm getBPins] 0] getBBox]]
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc check_edge_order {edge groups} {
    global die_west die_south die_east die_north tolerance
    set previous -1e9
    set previous_name ""
    foreach group $groups {
        lassign $group label pins
        set missing {}
        set off_edge {}
        set out_of_order {}
        set last -1e9
        set first 1e9
        foreach pin $pins {
            set box [pin_box $pin]
            if {$box eq ""} {
                lappend missing $pin
                continue
            }
            lassign $box x0 y0 x1 y1
            set on [expr {$edge eq "north" ? [near $y1 $die_north $tolerance] : [near $x0 $die_west $tolerance]}]
            if {!$on} {
                lappend off_edge $pin
            }
            set position [expr {$edge eq "north" ? ($x0 + $x1) / 2 : -($y0 + $y1) / 2}]
            if {$position <= $last} {
                lappend out_of_order $pin
            }
            set last $position
            set first [expr {min($first, $position)}]
        }
        check "pins $label" [expr {[llength $missing] == 0 && [llength $off_edge] == 0 && [llength $out_of_order] == 0 && $first > $previous}] \
            "[llength $pins] on the $edge edge, missing [llength $missing] [lrange $missing 0 2], off the edge [llength $off_edge] [lrange $off_edge 0 2], out of order [llength $out_of_order] [lrange $out_of_order 0 2], after $previous_name [expr {$first > $previous}]"
        set previous $last
        set previous_name $label
    }
}

set width [expr {$die_east - $die_west}]
set height [expr {$die_north - $die_south}]

if {$design eq "kdet_part"} {
    # starting utilization
    # Cells and macros of the synthesized netlist over the core, from the
    # synthesis database beside the placed one.
    set synth_file [file join [setting RESULTS_DIR] 1_synth.odb]
    if {![file exists $synth_file]} {
        check "starting utilization" 0 "$synth_file is missing"
        finish
    }
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $synth_file
    set synth_area 0.0
    foreach inst [[[$synth_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
    set utilization [expr {100 * $synth_area / $core_area}]
    # The outline was fixed at RTL freeze by a starting utilization of 52%,
    # and never grows. Later RTL changes may fill it further, up to 5 points
    # under the placement density, which leaves room for the tree and repair.
    check "frozen outline" [expr {[near $width 100.224 0.001] && [near $height 233.55 0.001]}] \
        "die [format %.3f $width] x [format %.3f $height] um, frozen at 100.224 x 233.55"
    set ceiling [expr {100 * [setting PLACE_DENSITY] - 5}]
    check "starting utilization" [expr {$utilization <= $ceiling}] \
        "[format %.1f $synth_area] um2 of cells and macros over [format %.1f $core_area] um2: [format %.2f $utilization]%, 52 at RTL freeze, at most [format %.0f $ceiling]"
    check "outline" [expr {$height > $width}] "[format %.3f $width] x [format %.3f $height] um, taller than wide"

    # macro roles and places
    set h_macros {}
    set g_macros {}
    set staging {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeregfile_128x64"} {
            lappend staging $inst
        } elseif {$master eq "fakeram_256x64" && [regexp [setting KDET_G_MACROS] [$inst getName]]} {
            lappend g_macros $inst
        } elseif {$master eq "fakeram_256x64" && [regexp [setting KDET_H_MACROS] [$inst getName]]} {
            lappend h_macros $inst
        }
    }
    check "macro count" [expr {[llength $h_macros] == 3 && [llength $g_macros] == 1 && [llength $staging] == 1 && [llength $macros] == 5}] \
        "[llength $h_macros] H, [llength $g_macros] G, [llength $staging] staging of [llength $macros] macros"
    foreach inst [concat $h_macros $staging] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        check "west stack [$inst getName]" [expr {[$inst getOrient] eq "MY" && [near $x0 $core_west $tolerance]}] \
            "[$inst getOrient] on the west edge [near $x0 $core_west $tolerance], pins east"
    }
    foreach inst $g_macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        check "north-east [$inst getName]" [expr {[$inst getOrient] eq "R0" && [near $x1 $core_east $tolerance] && $y0 > ($core_south + $core_north) / 2}] \
            "[$inst getOrient] on the east edge [near $x1 $core_east $tolerance], in the north half [expr {$y0 > ($core_south + $core_north) / 2}], pins west"
    }
    foreach inst $staging {
        set above 1
        foreach h $h_macros {
            if {[[$inst getBBox] yMin] < [[$h getBBox] yMax]} {
                set above 0
            }
        }
        check "staging north of H" $above "[$inst getName] above the H tables"
    }

    # pins
    set groups [list \
        [list smp [concat [bus smp_data 48] [bus smp_tag 16] smp_first smp_valid smp_credit]] \
        [list tw [concat [bus tw_data 64] [bus tw_addr 10] [bus tw_target 2] tw_valid]] \
        [list clock clk_core] \
        [list llr [concat [bus llr_data 64] [bus llr_tag 16] llr_sat llr_last llr_valid llr_ready]] \
        [list slot_release [concat slot_release_valid [bus slot_release_slot 3]]] \
        [list reset_test [concat rst_core_n reset_done test_mode scan_en [bus scan_in 4] [bus scan_out 4]]]]
    check_edge_order north $groups
    lassign [pin_box clk_core] x0 y0 x1 y1
    check "clock pin" [near [expr {($x0 + $x1) / 2}] [expr {($die_west + $die_east) / 2}] 1.0] \
        "clk_core at x [format %.3f [expr {($x0 + $x1) / 2}]] of [format %.3f $width] um"
    set listed 0
    foreach group $groups {
        incr listed [llength [lindex $group 1]]
    }
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr ports
        }
    }
    check "pins listed" [expr {$listed == $ports}] "$listed of $ports ports in the groups"
} elseif {$design eq "kdet_top"} {
    check "outline" [near [expr {$width / $height}] 1.6 0.05] \
        "[format %.3f $width] x [format %.3f $height] um, [format %.3f [expr {$width / $height}]]:1, planned 1.6:1"

    # partitions: one row, P0 to P3 west to east, all R0, plain channels
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "kdet_part"} {
            lappend partitions $inst
        }
    }
    set by_name {}
    foreach inst $partitions {
        dict set by_name [$inst getName] $inst
    }
    set partitions {}
    foreach name [lsort -dictionary [dict keys $by_name]] {
        lappend partitions [dict get $by_name $name]
    }
    check "partition count" [expr {[llength $partitions] == 4}] "[llength $partitions] kdet_part"
    set previous_east ""
    set row_y ""
    foreach inst $partitions {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        check "partition [$inst getName]" [expr {[$inst getOrient] eq "R0" && ($row_y eq "" || [near $y0 $row_y $tolerance])}] \
            "[$inst getOrient] at ([format %.3f $x0] [format %.3f $y0])"
        if {$previous_east ne ""} {
            set channel [expr {$x0 - $previous_east}]
            check "channel before [$inst getName]" [expr {$channel > 0 && $channel <= 12.0 + 1e-6}] \
                "[format %.3f $channel] um, at most 12"
        }
        set previous_east $x1
        set row_y $y0
    }

    # SRAMs of the top
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$master eq "fakeram_256x128"} {
            check "LLR ring [$inst getName]" [expr {[$inst getOrient] eq "R0" && [near $x1 $core_east $tolerance]}] \
                "[$inst getOrient] on the east edge, pins west"
        } elseif {$master eq "fakeregfile_64x64"} {
            check "sample FIFO [$inst getName]" [expr {$x1 < $die_west + $width / 3 && $y0 > [lindex [box_um [[lindex $partitions 0] getBBox]] 3]}] \
                "in the west of the strip at ([format %.3f $x0] [format %.3f $y0])"
        } elseif {$master eq "fakeram_256x64"} {
            set middle [expr {($x0 + $x1) / 2}]
            check "H staging [$inst getName]" [expr {$middle > $die_west + $width / 4 && $middle < $die_east - $width / 4}] \
                "in the middle of the strip at ([format %.3f $x0] [format %.3f $y0])"
        }
    }

    # pins
    check_edge_order north [list \
        [list s_smp [concat [bus s_smp_tdata 64] [bus s_smp_tuser 13] s_smp_tlast s_smp_tvalid s_smp_tready]] \
        [list s_chest [concat [bus s_chest_tdata 64] s_chest_tlast s_chest_tvalid s_chest_tready]] \
        [list m_llr [concat [bus m_llr_tdata 64] [bus m_llr_tuser 17] m_llr_tlast m_llr_tvalid m_llr_tready]]]
    check_edge_order west [list \
        [list clocks_resets_scan [concat clk_core clk_smp rst_core_n rst_smp_n test_mode scan_en [bus scan_in 19] [bus scan_out 19]]]]
} else {
    check "design" 0 "$design is neither kdet_part nor kdet_top"
}

finish
