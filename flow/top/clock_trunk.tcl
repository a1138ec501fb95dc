# kdet_top clock structure, before the tree builder
#
# clk_core runs from the west edge along the strip to a root above the middle
# of the partition row, splits west and east, and each side feeds two
# partition taps and two region taps at the same level. The partition taps sit
# on the partitions' clk_core pins, all four at the same wire length from the
# root. The top's registers join the region tap of their column, and its
# clock gates one of two gate taps of the column, and the tree builder builds
# only below the taps and the gates (-clk_nets). clock_balance.tcl then delays the region taps until the
# top's registers meet the partitions' registers. clk_smp gets a tree of its
# own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc kdet_um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc kdet_trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::kdet_trunk_master $name]
    $inst setLocation [kdet_um $x] [kdet_um $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

proc kdet_center {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set ::kdet_trunk_master $buffer_master

# sinks of clk_core, taken off the port net
set port_net [[$block findBTerm clk_core] getNet]
set partitions {}
set gates {}
set registers {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "kdet_part"} {
        lappend partitions $iterm
    } elseif {[$master isBlock]} {
        # SRAM clock pins are already off the net (pre_cts.tcl)
        error "clock_trunk.tcl: macro [$inst getName] still on clk_core"
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $iterm
    } else {
        lappend registers $iterm
    }
}
if {[llength $partitions] != 4} {
    error "clock_trunk.tcl: 4 partition clock pins expected, found [llength $partitions]"
}
foreach iterm [concat $partitions $gates $registers] {
    $iterm disconnect
}

# partition pins from west to east
set pins {}
foreach iterm $partitions {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}] $iterm]
}
set pins [lsort -real -index 0 $pins]
set pin_y [lindex $pins 0 1]

# trunk: west edge to the root above the middle of the row, at mid-strip
set core [$block getCoreArea]
set strip_south $pin_y
set strip_north [expr {[$core yMax] / double($dbu)}]
set trunk_y [expr {($strip_south + $strip_north) / 2.0}]
set west_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2.0}]
set east_x [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2.0}]
set root_x [expr {($west_x + $east_x) / 2.0}]

set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_y [expr {[$port_box yMin] / double($dbu)}]
set net [kdet_trunk_buffer clk_trunk_0 2.0 [expr {min($port_y, $strip_north - 2.0)}] $port_net]
set x 2.0
set index 1
while {$root_x - $x > 80.0} {
    set x [expr {$x + 70.0}]
    set net [kdet_trunk_buffer clk_trunk_$index $x $trunk_y $net]
    incr index
}
set root_net [kdet_trunk_buffer clk_trunk_root $root_x $trunk_y $net]
set side_nets [list \
    [kdet_trunk_buffer clk_trunk_west $west_x $trunk_y $root_net] \
    [kdet_trunk_buffer clk_trunk_east $east_x $trunk_y $root_net]]

# partition taps, one buffer beside each pin, all at the same distance from
# their side buffer
set tap_y [expr {$pin_y + 1.5}]
set ::kdet_partition_taps {}
foreach pin $pins index {0 1 2 3} {
    lassign $pin x y iterm
    set side [lindex $side_nets [expr {$index / 2}]]
    set net [kdet_trunk_buffer clk_part_tap_$index $x $tap_y $side]
    $iterm connect $net
    lappend ::kdet_partition_taps clk_part_tap_$index
}

# regions: one column of the strip over each partition, split at the
# channel centres; the LLR end east of P3 joins the last
set bounds {}
foreach pin [lrange $pins 0 end-1] next [lrange $pins 1 end] {
    lappend bounds [expr {([lindex $pin 0] + [lindex $next 0]) / 2.0}]
}
proc kdet_region {x bounds} {
    set region 0
    foreach bound $bounds {
        if {$x < $bound} break
        incr region
    }
    return $region
}
# Registers and clock gates go to separate taps, and gates with small and
# large branches too, because a gated register is clocked through the gate
# and a tree of its own, later than its ungated neighbours.
proc kdet_gate_fanout {gate} {
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
# The port registers of each clk_core bus form groups of their own, ungated
# ones on one tap and the gates above gated ones on another, so that the
# bus's registers are balanced together.
proc kdet_bus_registers {outputs inputs} {
    set names {}
    if {[llength $outputs] > 0} {
        foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat] {
            lappend names [get_full_name $cell]
        }
    }
    if {[llength $inputs] > 0} {
        foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] {
            lappend names [get_full_name $cell]
        }
    }
    return $names
}
set bus_of [dict create]
foreach {bus outputs inputs} {
    llr {m_llr_tdata[*] m_llr_tuser[*] m_llr_tlast m_llr_tvalid} {m_llr_tready}
    chest {s_chest_tready} {s_chest_tdata[*] s_chest_tlast s_chest_tvalid}
} {
    foreach name [kdet_bus_registers $outputs $inputs] {
        dict set bus_of $name $bus
    }
}
proc kdet_gate_bus {gate bus_of} {
    # a gate whose enable comes from the bus, or that clocks a bus register
    set name [string map {\\ ""} [$gate getName]]
    if {[dict exists $bus_of $name]} {
        return [dict get $bus_of $name]
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set name [string map {\\ ""} [[$iterm getInst] getName]]
        if {[$iterm isInputSignal] && [dict exists $bus_of $name]} {
            return [dict get $bus_of $name]
        }
    }
    return ""
}

set members [dict create]
foreach iterm $registers {
    # the database escapes brackets in names, the timer does not
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {[dict exists $bus_of $name]} {
        lassign [kdet_center [$iterm getInst]] x y
        dict lappend members "port_[dict get $bus_of $name]_[kdet_region $x $bounds]" $iterm
        continue
    }
    lassign [kdet_center [$iterm getInst]] x y
    dict lappend members "region_[kdet_region $x $bounds]" $iterm
}
foreach iterm $gates {
    lassign [kdet_center [$iterm getInst]] x y
    set bus [kdet_gate_bus [$iterm getInst] $bus_of]
    if {$bus ne ""} {
        dict lappend members "portgate_${bus}_[kdet_region $x $bounds]" $iterm
        continue
    }
    set size [expr {[kdet_gate_fanout [$iterm getInst]] > 32 ? "large" : "small"}]
    dict lappend members "gate_${size}_[kdet_region $x $bounds]" $iterm
}

set ::kdet_region_taps {}
set region_nets {}
foreach group [lsort [dict keys $members]] {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [dict get $members $group] {
        lassign [kdet_center [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    set region [lindex [split $group _] end]
    set side [lindex $side_nets [expr {$region / 2}]]
    set net [kdet_trunk_buffer clk_tap_$group [expr {$sx / $count}] [expr {$sy / $count}] $side]
    foreach iterm [dict get $members $group] {
        $iterm connect $net
    }
    lappend region_nets [$net getName]
    lappend ::kdet_region_taps clk_tap_$group
    puts "clock_trunk: $group, $count sinks, tap at [format %.1f [expr {$sx / $count}]] [format %.1f [expr {$sy / $count}]]"
}

# every gated branch of either clock gets a tree of its own
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        lappend gated_nets [$net getName]
    }
}
set smp_net [[[$block findBTerm clk_smp] getNet] getName]
puts "clock_trunk: [llength $region_nets] tap trees, [llength $gated_nets] gated trees, clk_smp"

# The tree builder builds below the listed nets only, so the trunk stays as
# placed. Its arguments otherwise follow CTS_ARGS.
# The tree builder splits the list at spaces, so it gets the names joined,
# not as a Tcl list, which would brace names with brackets.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [concat $region_nets $gated_nets [list $smp_net]] " "]]]
