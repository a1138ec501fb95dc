# kdet_top clock balance, after the tree builder
#
# A partition's registers are clocked at its tap plus its own insertion delay,
# which the partition's views give for each corner. The top's registers are
# clocked at their tap plus the tree below it, through a clock gate for some.
# Each tap gets delay buffers until the mean arrival of its registers meets
# the latest group, at the slow corner.

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set latency_file $::env(KDET_PART_VIEWS)/kdet_part_slow.latency
if {![file exists $latency_file]} {
    error "clock_balance.tcl: no partition latency in $latency_file"
}
set stream [open $latency_file]
set partition_latency [lindex [read $stream] 0]
close $stream

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(KDET_SDC)
estimate_parasitics -placement

proc kdet_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clock_balance.tcl: no clock arrival at $pin_name"
    }
    return $arrival
}

# registers below a net, through buffers, inverters and clock gates
proc kdet_clock_sinks {net} {
    set registers {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers "[$inst getName]/CLK"
            }
        }
    }
    return $registers
}

proc kdet_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [kdet_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# mean arrival of a group: a partition tap's pin plus the partition's own
# delay, or the registers below a tap
proc kdet_group_arrival {tap} {
    set block [ord::get_db_block]
    set net [[[$block findInst $tap] findITerm Y] getNet]
    if {[string match clk_part_tap_* $tap]} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "kdet_part"} {
                return [expr {[kdet_arrival [[$iterm getInst] getName]/clk_core] + $::kdet_partition_latency}]
            }
        }
        error "clock_balance.tcl: $tap drives no partition"
    }
    return [kdet_mean [kdet_clock_sinks $net]]
}
set ::kdet_partition_latency $partition_latency

# one delay buffer in front of a tap
proc kdet_delay_tap {tap index} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    set input [[$inst findITerm A] getNet]
    set delay [odb::dbInst_create $block $::kdet_delay_master "${tap}_delay_$index"]
    set location [$inst getLocation]
    $delay setLocation [lindex $location 0] [lindex $location 1]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${tap}_delay_${index}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    [$inst findITerm A] connect $net
}
set ::kdet_delay_master $delay_master

set taps [concat $::kdet_partition_taps $::kdet_region_taps]
set arrivals [dict create]
foreach tap $taps {
    dict set arrivals $tap [kdet_group_arrival $tap]
}
set target 0.0
dict for {tap arrival} $arrivals {
    set target [expr {max($target, $arrival)}]
}
puts "clock_balance: partition delay [format %.1f $partition_latency] ps, target [format %.1f $target] ps"

# delay each tap; the first buffer measures the step
# a delay buffer moves a group by about 25 ps, so half of that is left
set tolerance 12.0
foreach tap $taps {
    set before [dict get $arrivals $tap]
    set count 0
    set arrival $before
    while {$target - $arrival > $tolerance && $count < 20} {
        set step_start $arrival
        kdet_delay_tap $tap $count
        incr count
        estimate_parasitics -placement
        set arrival [kdet_group_arrival $tap]
        set step [expr {$arrival - $step_start}]
        if {$step <= 1.0} {
            error "clock_balance.tcl: a delay buffer moved $tap by [format %.1f $step] ps"
        }
        # add the rest in one go once the step is known
        set more [expr {int(($target - $arrival) / $step + 0.5)}]
        if {$more > 1} {
            for {set i 0} {$i < $more - 1} {incr i} {
                kdet_delay_tap $tap $count
                incr count
            }
            estimate_parasitics -placement
            set arrival [kdet_group_arrival $tap]
        }
    }
    puts "clock_balance: $tap [format %.1f $before] -> [format %.1f $arrival] ps with $count delay buffers"
}

# the result, group by group
foreach tap $taps {
    puts "clock_balance: $tap mean [format %.1f [kdet_group_arrival $tap]] ps"
}
