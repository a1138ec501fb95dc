# Scan chains of a stitched netlist, traced from each scan_in port (OpenSTA)

set design $::env(KDET_SCAN_DESIGN)
set chain_file $::env(KDET_SCAN_CHAINS)

foreach library $::env(KDET_SCAN_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(KDET_SCAN_NETLISTS) {
    read_verilog $netlist
}
link_design $design

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# clocks of every chain
foreach clock {clk_core clk_smp} {
    if {[llength [get_ports -quiet $clock]]} {
        create_clock -name $clock -period 10000 [get_ports $clock]
    }
}

proc output_pins {instance} {
    set found {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

# The chain's next stop after a net: the SI pin or scan_out port reached
# through buffers and inverters, each with the inverters passed on the way.
# Other loads (the functional logic and outputs on a QN) are not followed.
proc stops_after {net inversions depth} {
    if {$depth > 32} {
        error "more than 32 buffers in a row after [get_full_name $net]"
    }
    set stops {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_top_level_port]} {
            if {[string match {scan_out\[*} [get_full_name $pin]]} {
                lappend stops [list $pin $inversions]
            }
            continue
        }
        if {![$pin is_leaf] || ![$pin is_load]} continue
        set cell [[$pin instance] liberty_cell]
        if {$cell eq "NULL"} continue
        if {[$pin port_name] eq "SI"} {
            lappend stops [list $pin $inversions]
        } elseif {[$cell is_buffer] || [$cell is_inverter]} {
            set step [expr {$inversions + [$cell is_inverter]}]
            foreach driver [output_pins [$pin instance]] {
                lappend stops {*}[stops_after [$driver net] $step [expr {$depth + 1}]]
            }
        }
    }
    $pins finish
    return $stops
}

# trace
set ports [lsort -dictionary [lmap port [get_ports -quiet {scan_in[*]}] { get_full_name $port }]]
if {![llength $ports]} {
    fail "$design has no scan_in port"
}
set chain_lines {}
set on_chains [dict create]
set total 0
foreach port $ports {
    regexp {\[(\d+)\]} $port -> chain
    set net [[[sta::get_port_pin [get_ports $port]] term] net]
    set length 0
    set inversions 0
    set first ""
    set last $port
    set clocks {}
    set broken 0
    while {1} {
        set stops [stops_after $net 0 0]
        if {[llength $stops] == 0} {
            fail "chain $chain ends after $length flops at $last: no scan flop or scan_out follows"
            set broken 1
            break
        }
        if {[llength $stops] > 1} {
            set names [lmap stop $stops { get_full_name [lindex $stop 0] }]
            fail "chain $chain forks after $last to [join [lrange $names 0 3] {, }]"
            set broken 1
            break
        }
        lassign [lindex $stops 0] pin passed
        incr inversions $passed
        if {[$pin is_top_level_port]} {
            if {[get_full_name $pin] ne "scan_out\[$chain\]"} {
                fail "chain $chain comes out at [get_full_name $pin]"
                set broken 1
            }
            break
        }
        set flop [$pin instance]
        set flop_name [get_full_name $flop]
        if {[dict exists $on_chains $flop_name]} {
            fail "chain $chain loops back to $flop_name after $length flops"
            set broken 1
            break
        }
        dict set on_chains $flop_name $chain
        incr length
        if {$first eq ""} {
            set first $flop_name
        }
        set last $flop_name
        foreach clock [get_property [$flop find_pin CLK] clocks] {
            lappend clocks [get_name $clock]
        }

        # The kit's scan flops have only QN, so each one inverts.
        set next ""
        foreach output {QN Q} {
            set output_pin [$flop find_pin $output]
            if {$output_pin ne "NULL" && [$output_pin net] ne "NULL"} {
                set next $output_pin
                break
            }
        }
        if {$next eq ""} {
            fail "chain $chain stops at $flop_name, whose output is unconnected"
            set broken 1
            break
        }
        if {[$next port_name] eq "QN"} {
            incr inversions
        }
        set net [$next net]
    }
    set clocks [lsort -unique $clocks]
    if {!$broken && [llength $clocks] != 1} {
        fail "chain $chain has flops on clocks {$clocks}"
        set broken 1
    }
    if {!$broken} {
        puts [format "chain %2d: %5d flops, %5d inversions, %s, %s to %s" $chain $length $inversions $clocks $first $last]
        lappend chain_lines "$chain $length $inversions $clocks"
        incr total $length
    }
}

# Every flop of the netlist must be on a chain, so that the shift covers it.
set flops 0
set missing {}
foreach register [get_cells -quiet [all_registers -edge_triggered -cells]] {
    incr flops
    if {![dict exists $on_chains [get_full_name $register]]} {
        lappend missing [get_full_name $register]
    }
}
if {[llength $missing]} {
    fail "[llength $missing] of $flops flops are on no chain, for example [lindex $missing 0]"
}
puts "scan trace: $total of $flops flops on [llength $chain_lines] chains"

if {$failures} {
    file delete $chain_file
    exit 1
}
set file [open $chain_file w]
puts $file [join $chain_lines \n]
close $file
exit 0
