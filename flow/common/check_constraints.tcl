# Constraint and supply checks on a placed level, in one mode a session

# The SDC is read as written, in the mode that KDET_MODE names. Any warning
# while it is read (a name that matches nothing, an unknown option), any
# finding of check_setup and any supply net that fails check_power_grid stops
# the run.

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
    if {[$inst findITerm CLK] eq "NULL"} {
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
proc fed_from_clock_gates {pin_name} {
    set starts [get_fanin -to [sta::find_pin $pin_name] -startpoints_only -flat]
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

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
set gated 0
set findings {}
foreach line [split $setup_log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
    if {$::env(KDET_MODE) eq "shift" && ([behind_clock_gate $line] || [fed_from_clock_gates $line])} {
        incr gated
        continue
    }
    lappend findings $line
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
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$::env(KDET_MODE)_$net.rpt} message]} {
        puts "FAIL check_power_grid $net: $message"
        incr failures
    }
}

if {$failures} {
    puts "constraint checks ($::env(KDET_MODE)): $failures failed"
    exit 1
}
puts "constraint checks ($::env(KDET_MODE)): passed"
