# Repair after the clock tree, against port budgets from the built tree

# The macros' clock pins get a BUFx12 of their own beside the macro, driven
# from the input of the leaf buffer that serves the nearest register without
# a clock gate, in the macro's own clock domain. That keeps them at the
# leaf's latency without loading the leaf: hung on the leaf itself, an SRAM
# pushed its registers' clock slew past the limit (kdet_part 05).
proc kdet_ungated_leaves {block port_name} {
    set leaves {}
    set queue [list [[$block findBTerm $port_name] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                set box [$inst getBBox]
                lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}] $net]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $leaves
}

# At the top, the taps are delayed until the top's registers meet the
# partitions' registers.
if {[info exists ::env(KDET_CLOCK_BALANCE_TCL)]} {
    source $::env(KDET_CLOCK_BALANCE_TCL)
}

set block [ord::get_db_block]
if {![info exists ::kdet_macro_clock_pins]} {
    error "post_cts.tcl: pre_cts.tcl has not run"
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaves_of [dict create]
set macro_nets [dict create]
foreach entry $::kdet_macro_clock_pins {
    lassign $entry inst_name pin_name port_name
    if {![dict exists $leaves_of $port_name]} {
        dict set leaves_of $port_name [kdet_ungated_leaves $block $port_name]
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $port_name] {
        lassign $leaf x y net
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts.tcl: no ungated register leaf on $port_name for $inst_name"
    }

    # one buffer for all pins of a macro on the same leaf
    set key "$inst_name [$best getName]"
    if {![dict exists $macro_nets $key]} {
        set parent ""
        foreach driver [$best getITerms] {
            if {[$driver isOutputSignal]} {
                set parent [[[$driver getInst] findITerm A] getNet]
            }
        }
        if {$parent eq "" || $parent eq "NULL"} {
            error "post_cts.tcl: leaf [$best getName] has no buffer"
        }
        set index [dict size $macro_nets]
        set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$index"]
        $buffer setLocation [$box xMax] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "macro_clk_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        dict set macro_nets $key $net
    }
    set net [dict get $macro_nets $key]
    $iterm connect $net
    puts "post_cts: $inst_name/$pin_name on [$net getName], beside leaf [$best getName] [expr {$best_distance / 1000.0}] um from its register"
}
detailed_placement

set_wire_rc -clock -layer M5

# The SDC places port delays at the mean clock arrival of the registers, which
# at_mean_arrival finds only once the tree is built. SDC_FILE is gone by this
# stage, so the flow passes the path as KDET_SDC.
set ::clock_tree_built 1
read_sdc $::env(KDET_SDC)
estimate_parasitics -placement

# At the top, the scan chains are put in order of clock latency before any
# hold is repaired (scan_restitch.tcl).
if {[info exists ::env(KDET_SCAN_RESTITCH_TCL)]} {
    sta::worst_slack_cmd max
    source $::env(KDET_SCAN_RESTITCH_TCL)
    # The new scan hops get their slew and load repaired after global
    # routing, with every other net. repair_design here, in the session
    # whose netlist the restitch has just edited, stopped on signal 11 in
    # RepairDesign::repairDriver (dbNetwork::net of a stale term), with the
    # restitch of kdet_top 12 as with the present one (kdet_top 13).
    estimate_parasitics -placement
}

# At the top, scan paths between registers balanced against the partitions
# and registers that are not need more hold buffers than repair's default
# share of the design allows (RSZ-0060 at 10,532 buffers, kdet_top 07).
if {$::env(DESIGN_NAME) eq "kdet_top"} {
    repair_timing_helper -max_buffer_percent 40
} else {
    repair_timing_helper
}
detailed_placement
check_placement -verbose

# supplies of the clock and repair buffers
global_connect
