# Scan chains stitched by location, after global placement
#
# KDET_SCAN_CHAINS names the chains of the level as CLOCK_PORT:INDEX,...; the
# flops of each clock domain are split by x into bands of equal count, one
# chain a band, in the order the indices are given (west to east). Within a
# band the chain runs from the north edge down through the rows of the band's
# west half and back up through its east half, alternating direction in each
# row, or with KDET_SCAN_ORDER = columns through columns of 10.8 um, alternately
# down and up. A synchronizer's first stage is always followed by its second stage, so
# no chain ends on a first stage and a first stage feeds no other flop.
#
# The kit's SDFH has only QN, so each stage inverts: SI of a flop takes QN of
# the one before. scan_in[i] reaches the first flop and scan_out[i] leaves the
# last through a buffer placed at the port; the RTL's tie on scan_out[i] is
# removed. scan_swap.tcl has tied each SI to its own QN until now.

source $::env(KDET_SCAN_COMMON)

set block [ord::get_db_block]
set db [ord::get_db]

proc kdet_stitch_error {message} {
    error "scan_stitch.tcl: $message"
}

# clock domain of every scan flop, traced forward from each clock port
# through buffers, inverters and clock gates
proc kdet_clock_domain_flops {block port_name} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        kdet_stitch_error "no clock port $port_name"
    }
    set flops {}
    set queue [list [$port getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            } elseif {[[$inst getMaster] isBlock]} {
                # a macro's clock pin ends the trace
            } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
                kdet_stitch_error "[$inst getName] ($master) on $port_name is no rising-edge scan flop"
            } else {
                kdet_stitch_error "clock of $port_name reaches [$inst getName] ($master) pin $pin"
            }
        }
    }
    return $flops
}

# one half band in boustrophedon order, rows north to south or south to north
proc kdet_serpentine {flops down} {
    set rows [dict create]
    foreach flop $flops {
        lassign [kdet_center $flop] x y
        dict lappend rows $y [list $x $flop]
    }
    set ys [lsort -integer [dict keys $rows]]
    if {$down} {
        set ys [lreverse $ys]
    }
    set order {}
    set east 0
    foreach y $ys {
        set row [lsort -integer -index 0 [dict get $rows $y]]
        if {$east} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set east [expr {!$east}]
    }
    return $order
}

proc kdet_new_buffer {block db name x y} {
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc kdet_port_xy {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set total 0
set chain_lengths {}
foreach spec $::env(KDET_SCAN_CHAINS) {
    if {![regexp {^([A-Za-z_0-9]+):([0-9,]+)$} $spec -> clock_port indices]} {
        kdet_stitch_error "cannot read chain list '$spec'"
    }
    set indices [split $indices ,]
    set flops [kdet_clock_domain_flops $block $clock_port]
    if {[llength $flops] == 0} {
        kdet_stitch_error "no scan flops on $clock_port"
    }

    # second stages of synchronizers travel with their first stage
    lassign [kdet_sync_pairs $flops "scan_stitch.tcl: $clock_port"] follower followers
    set placed {}
    foreach flop $flops {
        if {![dict exists $followers [$flop getName]]} {
            lappend placed [list {*}[kdet_center $flop] $flop]
        }
    }

    # bands of equal count by x
    set placed [lsort -integer -index 0 $placed]
    set count [llength $indices]
    set size [llength $placed]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $size / $count}]
        set last [expr {($band + 1) * $size / $count - 1}]
        set members [lrange $placed $first $last]
        set half [expr {[llength $members] / 2}]
        set west {}
        set east {}
        foreach entry [lrange $members 0 [expr {$half - 1}]] {
            lappend west [lindex $entry 2]
        }
        foreach entry [lrange $members $half end] {
            lappend east [lindex $entry 2]
        }
        if {[info exists ::env(KDET_SCAN_ORDER)] && $::env(KDET_SCAN_ORDER) eq "columns"} {
            set path [kdet_columns [concat $west $east]]
        } else {
            set path [concat [kdet_serpentine $west 1] [kdet_serpentine $east 0]]
        }
        set order {}
        foreach flop $path {
            lappend order $flop
            if {[dict exists $follower [$flop getName]]} {
                lappend order [dict get $follower [$flop getName]]
            }
        }

        set index [lindex $indices $band]
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            kdet_stitch_error "no scan_in or scan_out port for chain $index"
        }

        # scan_in[i] through a buffer at the port to the first SI
        set in_net [$in_port getNet]
        foreach iterm [$in_net getITerms] {
            kdet_stitch_error "scan_in\[$index\] already drives [[$iterm getInst] getName]"
        }
        lassign [kdet_port_xy $in_port] x y
        set buffer [kdet_new_buffer $block $db "scan_in_buf_$index" $x $y]
        [$buffer findITerm A] connect $in_net
        set previous [odb::dbNet_create $block "scan_in_$index"]
        [$buffer findITerm Y] connect $previous

        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                kdet_stitch_error "[$flop getName] has no QN net"
            }
        }

        # scan_out[i]: the RTL's tie goes, a buffer at the port takes the last QN
        set out_net [$out_port getNet]
        foreach iterm [$out_net getITerms] {
            set inst [$iterm getInst]
            if {![string match TIE* [[$inst getMaster] getName]]} {
                kdet_stitch_error "scan_out\[$index\] is driven by [$inst getName], not by a tie cell"
            }
            $iterm disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
        lassign [kdet_port_xy $out_port] x y
        set buffer [kdet_new_buffer $block $db "scan_out_buf_$index" $x $y]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net

        lappend chain_lengths "$index:[llength $order]"
        incr total [llength $order]
    }
}

# every scan flop in exactly one chain: an SI still on its own QN is a hole
set unstitched 0
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flop_count
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr unstitched
    }
}
if {$unstitched > 0 || $flop_count != $total} {
    kdet_stitch_error "$unstitched of $flop_count scan flops left out of the chains ($total stitched)"
}
global_connect
puts "scan_stitch: $total flops in chains [join $chain_lengths {, }]"
