# Scan chains put in order of clock latency, once the tree is built
#
# Sourced by post_cts.tcl ahead of timing repair where KDET_SCAN_RESTITCH_TCL
# names it (the top). The top's tree balances the registers that talk to the
# partitions against the partitions' insertion delay, while the branches
# behind the LLR merge's clock gates arrive up to 150 ps earlier; a chain
# stitched by location alone crosses between them thousands of times, and
# each crossing from an early to a late register is a hold miss that took
# about 150 ps of delay cells to mend (13,287 hold buffers, kdet_top 08).
#
# Binning the flops by latency alone does not help (tried on the tree of
# kdet_top 08): at 700 to 800 ps of insertion, the 5% derate puts 60 to 90 ps
# of hold on any hop between two registers whose clock paths part near the
# root, whatever their latencies. Each chain therefore keeps its flops and
# its ports, and visits them in the order of a walk down the built tree: a
# leaf's registers in columns of 10.8 um, then the branches below a buffer or
# clock gate, the one of latest mean arrival first. Neighbours in a chain
# then share their clock path down to the leaf or close to it, and only the
# few hops between large branches part high in the tree, mostly from a later
# to an earlier branch. A synchronizer's second stage still follows its
# first stage.

source $::env(KDET_SCAN_COMMON)

set block [ord::get_db_block]

proc kdet_restitch_error {message} {
    error "scan_restitch.tcl: $message"
}

# late clock arrival at a register's clock pin, in the library's time unit
proc kdet_restitch_latency {inst} {
    set pin [get_pins [$inst getName]/CLK]
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock (?:prop|ideal)\)} [$path tag]]} continue
        set arrival [$path arrival]
        if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
        }
    }
    $paths finish
    if {$worst eq ""} {
        kdet_restitch_error "no clock arrival at [$inst getName]/CLK"
    }
    return $worst
}

# the scan load of a net: the one SI pin or scan_out buffer it reaches,
# through buffers that repair may have put on the net
proc kdet_restitch_next {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[string match scan_out_buf_* [$inst getName]]} {
                lappend found $iterm
            } elseif {[string match BUF* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    if {[llength $found] != 1} {
        kdet_restitch_error "net [$net getName] reaches [llength $found] scan loads"
    }
    return [lindex $found 0]
}

# a buffer left driving nothing goes, with its net, back to the first
# buffer that still drives something
proc kdet_restitch_sweep {block net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [string match scan_*_buf_* [$inst getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# registers below a clock net in walk order, and their mean latency
proc kdet_restitch_walk {net} {
    set leaves {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend leaves $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend branches [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend branches [[$inst findITerm Y] getNet]
        }
    }
    set order [kdet_columns $leaves]
    set sum 0.0
    foreach flop $order {
        set sum [expr {$sum + [dict get $::kdet_restitch_latency $flop]}]
    }
    set count [llength $order]
    set below {}
    foreach branch $branches {
        if {$branch eq "NULL"} continue
        lassign [kdet_restitch_walk $branch] flops mean
        if {[llength $flops] == 0} continue
        lappend below [list $mean $flops]
        set sum [expr {$sum + $mean * [llength $flops]}]
        incr count [llength $flops]
    }
    foreach entry [lsort -real -decreasing -index 0 $below] {
        lappend order {*}[lindex $entry 1]
    }
    if {$count == 0} {
        return [list {} 0.0]
    }
    return [list $order [expr {$sum / $count}]]
}

# walk order of every register of each clock domain
set ::kdet_restitch_latency [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        # the library's time unit is the picosecond
        dict set ::kdet_restitch_latency $inst [sta::time_sta_ui [kdet_restitch_latency $inst]]
    }
}
set walk_rank [dict create]
set rank 0
foreach spec $::env(KDET_SCAN_CHAINS) {
    set port_name [lindex [split $spec :] 0]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        kdet_restitch_error "no clock port $port_name"
    }
    foreach flop [lindex [kdet_restitch_walk [$port getNet]] 0] {
        dict set walk_rank $flop [incr rank]
    }
}

set summary {}
set indices {}
foreach spec $::env(KDET_SCAN_CHAINS) {
    if {![regexp {^[A-Za-z_0-9]+:([0-9,]+)$} $spec -> list]} {
        kdet_restitch_error "cannot read chain list '$spec'"
    }
    lappend indices {*}[split $list ,]
}
foreach index $indices {
    set in_buffer [$block findInst "scan_in_buf_$index"]
    if {$in_buffer eq "NULL"} {
        kdet_restitch_error "no scan_in_buf_$index"
    }

    # the chain as stitched
    set flops {}
    set net [[$in_buffer findITerm Y] getNet]
    while {1} {
        set load [kdet_restitch_next $net]
        set inst [$load getInst]
        if {[string match scan_out_buf_* [$inst getName]]} {
            set out_buffer $inst
            break
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            kdet_restitch_error "chain $index does not end"
        }
    }

    # synchronizer second stages travel with their first stage
    lassign [kdet_sync_pairs $flops "scan_restitch.tcl: chain $index"] follower followers

    # the tree walk's order
    set ranked {}
    foreach flop $flops {
        if {[dict exists $followers [$flop getName]]} continue
        if {![dict exists $walk_rank $flop]} {
            kdet_restitch_error "[$flop getName] is not reached by the walk of its clock tree"
        }
        lappend ranked [list [dict get $walk_rank $flop] $flop]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $ranked] {
        set flop [lindex $entry 1]
        lappend order $flop
        if {[dict exists $follower [$flop getName]]} {
            lappend order [dict get $follower [$flop getName]]
        }
    }
    if {[llength $order] != [llength $flops]} {
        kdet_restitch_error "chain $index: [llength $order] of [llength $flops] flops ordered"
    }

    # chain ends nearest the chain's median latency
    # The first and last flops sit on port paths, whose registers must stay
    # within 5% of the period of the ports' mean arrival. In walk order they
    # would be the latest and the earliest flops of the chain (95 ps from the
    # mean at SS, kdet_top 12).
    set latencies {}
    foreach flop $order {
        lappend latencies [dict get $::kdet_restitch_latency $flop]
    }
    set median [lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]]
    set candidates {}
    foreach flop $order {
        if {[dict exists $follower [$flop getName]] || [dict exists $followers [$flop getName]]} continue
        set distance [expr {abs([dict get $::kdet_restitch_latency $flop] - $median)}]
        lappend candidates [list $distance $flop]
    }
    if {[llength $candidates] < 2} {
        kdet_restitch_error "chain $index has no two flops outside synchronizers"
    }
    set candidates [lsort -real -index 0 $candidates]
    set head [lindex $candidates 0 1]
    set tail [lindex $candidates 1 1]
    set middle {}
    foreach flop $order {
        if {$flop ne $head && $flop ne $tail} {
            lappend middle $flop
        }
    }
    set order [concat [list $head] $middle [list $tail]]

    # rewire: SI of each flop from QN of the one before
    set previous [[$in_buffer findITerm Y] getNet]
    foreach flop [concat $order [list $out_buffer]] {
        if {$flop eq $out_buffer} {
            set sink [$flop findITerm A]
        } else {
            set sink [$flop findITerm SI]
        }
        set old [$sink getNet]
        if {$old ne $previous} {
            $sink disconnect
            kdet_restitch_sweep $block $old
            $sink connect $previous
        }
        if {$flop ne $out_buffer} {
            set previous [[$flop findITerm QN] getNet]
        }
    }
    lappend summary "$index: [llength $flops] flops"
}
if {[llength $summary] == 0} {
    kdet_restitch_error "no scan chain found"
}
puts "scan_restitch: [join $summary {; }]"
