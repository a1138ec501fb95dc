# One mode and corner of a level, partitions linked in as netlists (OpenSTA)

set design $::env(KDET_DESIGN)
set mode $::env(KDET_MODE)
set corner $::env(KDET_CORNER)
set out $::env(KDET_OUT)
file mkdir $out
set results [open $out/results.txt w]

proc result {key args} {
    puts $::results [join [concat $key $args]]
    flush $::results
}

proc problem {message} {
    puts "FAIL $message"
    result problem $message
}

proc clock_problem {message} {
    puts "FAIL $message"
    result clock_problem $message
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# libraries
foreach library $::env(KDET_LIBERTY) {
    read_liberty $library
}
set macro_cells {}
foreach library $::env(KDET_MACRO_LIBERTY) {
    read_liberty $library
    lappend macro_cells [file rootname [file tail $library]]
}

# netlists
foreach netlist $::env(KDET_NETLISTS) {
    read_verilog $netlist
}
link_design $design
set partitions {}
foreach instance [get_cells -quiet *] {
    if {[get_property $instance ref_name] eq $::env(KDET_PARTITION)} {
        lappend partitions [get_full_name $instance]
    }
}
if {$design ne $::env(KDET_PARTITION) && ![llength $partitions]} {
    problem "$design holds no $::env(KDET_PARTITION)"
}
result partitions [llength $partitions]

# parasitics
# Every copy of the partition reads the same SPEF under its own path.
set parasitics 1
set spef_files {}
foreach partition $partitions {
    lappend spef_files $partition $::env(KDET_PARTITION_SPEF)
}
lappend spef_files "" $::env(KDET_SPEF)
foreach {path file} $spef_files {
    if {$file eq "" || ![file exists $file]} {
        problem "no parasitics [expr {$path eq {} ? "of $design" : "for $path"}] ('$file' is missing)"
        set parasitics 0
        continue
    }
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
}
# The nets across the partitions' edges, both sides joined into one net
# (scripts/spef_crossing.py), read last so that they take the place of the
# driver's side alone.
set joined 0
if {$parasitics && [llength $partitions]} {
    set file [expr {[info exists ::env(KDET_CROSSING_SPEF)] ? $::env(KDET_CROSSING_SPEF) : ""}]
    if {$file eq "" || ![file exists $file]} {
        problem "no joined parasitics of the nets across the partitions' edges ('$file' is missing)"
        set parasitics 0
    } else {
        read_spef $file
        set joined 1
    }
}
# Where a pin sits: the level's own logic or a partition.
proc region {pin} {
    if {[$pin is_top_level_port]} {
        return top
    }
    for {set instance [$pin instance]} {$instance ne "NULL"} {set instance [$instance parent]} {
        set name [get_full_name $instance]
        if {$name in $::partitions} {
            return $name
        }
    }
    return top
}

proc has_loads {pin} {
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {$net eq "NULL"} {
        return 0
    }
    set pins [$net connected_pin_iterator]
    set found 0
    while {[$pins has_next] && !$found} {
        set other [$pins next]
        set found [expr {$other ne $pin && ([$other is_load] || ([$other is_top_level_port] && [get_property $other direction] eq "output"))}]
    }
    $pins finish
    return $found
}

# A driver must have parasitics for every load. A net across a partition's
# edge that is still split after the joined file (a load on the far side
# with no node) is counted apart, and any such net is a miss: alone, the
# levels' SPEFs give it only its driver's side (the partition's pin wire for
# an input, the top's wire for an output).
if {$parasitics} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set channel [open $out/annotation.txt w]
    puts $channel $annotation
    close $channel
    set missing {}
    set crossing 0
    set section ""
    set driver ""
    set crossing_driver ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
            set section [expr {$partial ne "" ? "partial" : "none"}]
            continue
        }
        if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [llength [get_ports -quiet $name]]} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {$pin eq ""} {
            problem "cannot find $name of the annotation report"
            continue
        }
        if {$section eq "none"} {
            if {[has_loads $pin]} {
                lappend missing $name
            }
        } elseif {[string length $indent] == 1} {
            set driver $pin
        } elseif {[region $pin] ne [region $driver]} {
            if {$crossing_driver ne $driver} {
                incr crossing
                set crossing_driver $driver
            }
        } else {
            lappend missing $name
        }
    }
    result unannotated [llength $missing]
    result crossing $crossing
    result joined $joined
    if {$crossing} {
        problem "$crossing nets across a partition's edge have parasitics on one side only"
    }
    if {[llength $missing]} {
        problem "[llength $missing] drivers or loads have no parasitics, for example [lindex $missing 0]"
    }
}
result parasitics $parasitics

# Only clock-path limits are kept, for the clock tree's slew.
set ::clock_path_limits {}
rename ::sta::set_slew_limit_clk ::sta::kdet_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [sta::get_name $clock]
        if {![dict exists $::clock_path_limits $name] || $slew < [dict get $::clock_path_limits $name]} {
            dict set ::clock_path_limits $name $slew
        }
    }
    ::sta::kdet_set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}

# The SDC's port budgets count from the mean clock arrival at the level's own
# registers, as in the level's sign-off, where partitions and SRAMs are
# macros. Linked flat, the partitions' registers would join that mean, so the
# helper's call of all_registers is narrowed to the level's own registers.
proc own_register {pin} {
    set instance [$pin instance]
    if {[get_property $instance ref_name] in $::macro_cells} {
        return 0
    }
    for {set parent [$instance parent]} {$parent ne "NULL" && $parent ne [sta::top_instance]} {set parent [$parent parent]} {
        if {[get_full_name $parent] in $::partitions} {
            return 0
        }
    }
    return 1
}
rename ::sta::all_registers ::sta::kdet_all_registers
proc ::sta::all_registers {args} {
    set found [::sta::kdet_all_registers {*}$args]
    if {$args ne "-clock_pins"} {
        return $found
    }
    return [lmap pin $found { if {[own_register $pin]} { set pin } else continue }]
}

# constraints, as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(KDET_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
rename ::sta::all_registers {}
rename ::sta::kdet_all_registers ::sta::all_registers

proc path_class {path_end} {
    set start [region [[[$path_end path] start_path] pin]]
    set end [region [$path_end pin]]
    if {$start eq $end} {
        return [expr {$start eq "top" ? "top" : "inside"}]
    }
    return boundary
}

if {$::env(KDET_SLACK)} {
    foreach {check side} {setup max hold min} {
        result $check [format %.1f [worst_slack -$side]]
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > $out/$check.rpt

        # worst of each class, from the worst path to every endpoint
        set classes {}
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set class [path_class $path_end]
            set slack [$path_end slack]
            if {![dict exists $classes $class] || $slack < [dict get $classes $class]} {
                dict set classes $class $slack
            }
        }
        dict for {class slack} $classes {
            result $check-$class [ps $slack]
        }
    }
}

source [file join [file dirname [info script]] clock_tree.tcl]
result complete 1
close $results
exit 0
