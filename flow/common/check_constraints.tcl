# Constraint, supply and placement checks on a level, in one mode a session

# The SDC is read as written, in the mode that KDET_MODE names. Any warning
# while it is read (a name that matches nothing, an unknown option), any
# finding of check_setup, a supply pin off its net, a supply net that fails
# check_power_grid and, once the cells are legalized (KDET_CHECK_PLACED=1),
# any finding of check_placement stops the run.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KDET_CHECK_ODB)

set failures 0

utl::teeStringBegin
read_sdc $::env(KDET_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) } $line]} {
        puts "FAIL sdc ($::env(KDET_MODE)): $line"
        incr failures
    }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a clock gate looks unconstrained, while
# sign-off times them. Those endpoints are counted apart, and any other
# finding fails.
proc behind_clock_gate {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return 0
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|CKINV|INV)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# A register whose data comes only from such registers has no clocked
# arrival either.
proc endpoint {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return [get_ports -quiet $name]
    }
    return $pin
}

proc fed_from_clock_gates {pin_name} {
    set starts [get_fanin -to [endpoint $pin_name] -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {![behind_clock_gate [get_full_name $start]]} {
            return 0
        }
    }
    return 1
}

# Until the chains are stitched, a scan output is driven by a tie cell or by
# a partition's scan output that is tied inside, and no timing path reaches it.
proc unstitched_scan_output {name} {
    if {![string match scan_out* $name]} {
        return 0
    }
    foreach start [get_fanin -to [endpoint $name] -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {$start_name ne $name && ![string match {*/scan_out\[*\]} $start_name]} {
            return 0
        }
    }
    return 1
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
set gated 0
set unstitched 0
set findings {}
foreach line [split $setup_log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
    if {$::env(KDET_MODE) eq "shift" && ([behind_clock_gate $line] || [fed_from_clock_gates $line])} {
        incr gated
        continue
    }
    if {[unstitched_scan_output $line]} {
        incr unstitched
        continue
    }
    lappend findings $line
}
if {$unstitched} {
    puts "note: $unstitched scan outputs with no timing path, the chains being unstitched"
}
if {$gated} {
    puts "note: $gated endpoints behind clock gates held open by scan_en, which OpenSTA leaves unclocked"
}
if {[llength $findings]} {
    puts "FAIL check_setup ($::env(KDET_MODE)): [llength $findings] findings, first [lrange $findings 0 4]"
    incr failures
}

# Every supply pin of every instance is on a supply net of its kind, and
# each supply net's shapes reach the instances on it.
set unsupplied {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unsupplied]} {
    puts "FAIL supply pins: [llength $unsupplied] not on a supply net, first [lrange $unsupplied 0 4]"
    incr failures
}
# After global placement the cells are not on their rows yet, so only the
# grid itself is checked then, and legality only after detailed placement.
set legal [expr {[info exists ::env(KDET_CHECK_PLACED)] && $::env(KDET_CHECK_PLACED)}]
foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    # The top has no supply pins of its own: its supply comes from the bumps.
    if {[[[ord::get_db_block] findNet $net] getBTerms] eq ""} {
        lappend options -dont_require_terminals
    }
    if {[catch {check_power_grid -net $net {*}$options -error_file $::env(REPORTS_DIR)/grid_$::env(KDET_MODE)_$net.rpt} message]} {
        puts "FAIL check_power_grid $net: $message"
        incr failures
    }
}

if {$legal} {
    if {[catch {check_placement -verbose} message]} {
        puts "FAIL check_placement: $message"
        incr failures
    }
} else {
    puts "note: placement not legalized yet, so check_placement is left to the placed database"
}

if {$failures} {
    puts "constraint checks ($::env(KDET_MODE)): $failures failed"
    exit 1
}
puts "constraint checks ($::env(KDET_MODE)): passed"
