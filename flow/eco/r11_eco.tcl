# Sample-flush fix of the dispatcher, as a functional ECO of the routed top
#
# flush_pending took fifo_flush directly. It now takes
#   fifo_flush & !tone_held | flush_waiting & smp_first
# and the new register flush_waiting takes
#   fifo_flush & tone_held | flush_waiting & !smp_first
# both behind the same synchronous reset. The gate that gave flush_pending
# its reset stays, with its fifo_flush input moved to the new term, and a
# copy of it feeds flush_waiting, so the reset needs no tracing. Every other
# cell keeps its place, the new register takes flush_pending's clock leaf
# and sits before it on its scan chain, and only the nets whose pins change
# are routed again.

source [file join [file dirname [info script]] open_base.tcl]

source [file join [file dirname [info script]] eco_common.tcl]

estimate_parasitics -placement
kdet_eco_read_spef $::env(KDET_ECO_BASE)/6_final.spef
kdet_eco_report before
kdet_eco_snapshot
set block [ord::get_db_block]
set db [ord::get_db]

# registers by their RTL names, the odb's escapes taken off
proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "flush_eco.tcl: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

set fifo_flush [find_register {^u_sample_fifo/fifo_flush\$}]
set flush_pending [find_register {^u_dispatch/flush_pending\$}]
set tone_held [find_register {^u_dispatch/tone_held\$}]
set smp_first [find_register {^u_dispatch/smp_first\$}]
foreach inst [list $fifo_flush $flush_pending $tone_held $smp_first] {
    puts "flush_eco: [$inst getName] [[$inst getMaster] getName]"
}

# The reset gate: the first cell before flush_pending's D that is not a
# buffer, and its one input that carries fifo_flush.
set gate_net [[$flush_pending findITerm D] getNet]
while {1} {
    set driver ""
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "flush_eco.tcl: [$gate_net getName] has no driver"
    }
    set gate [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$gate getMaster] getName]]} break
    set gate_net [[$gate findITerm A] getNet]
}
set flush_input ""
set flush_inverted 0
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [kdet_eco_register_source [$iterm getNet]] source inverted
    puts "flush_eco: reset gate [$gate getName] [[$gate getMaster] getName] pin [[$iterm getMTerm] getName]\
        from [$source getName], inverted $inverted"
    if {$source eq $fifo_flush} {
        if {$flush_input ne ""} {
            error "flush_eco.tcl: fifo_flush reaches [$gate getName] twice"
        }
        set flush_input $iterm
        set flush_inverted $inverted
    }
}
if {$flush_input eq ""} {
    error "flush_eco.tcl: fifo_flush does not reach [$gate getName]"
}
if {[llength [[$gate findITerm Y] getNet] getITerms]] < 2} {
    error "flush_eco.tcl: [$gate getName] has no load"
}

# New cells in the Vt of flush_pending
regexp {_ASAP7_75t_(\w+)$} [[$flush_pending getMaster] getName] -> vt
set new_cells {}

proc add_cell {master_name name pins} {
    upvar ::block block ::db db ::new_cells new_cells ::vt vt
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        set master [$db findMaster ${master_name}_ASAP7_75t_$vt]
    }
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "flush_eco.tcl: cannot add $master_name as $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    return $inst
}

proc add_net {name} {
    upvar ::block block
    if {[$block findNet $name] ne "NULL"} {
        error "flush_eco.tcl: net $name exists"
    }
    return [odb::dbNet_create $block $name]
}

# the router told which nets change from here on
global_route -start_incremental

# register outputs: the scan flops give QN alone
set fifo_flush_n [[$fifo_flush findITerm QN] getNet]
set tone_held_n [[$tone_held findITerm QN] getNet]
set smp_first_n [[$smp_first findITerm QN] getNet]

# flush_waiting, named as synthesis names it, on flush_pending's clock leaf
# and scan enable
set waiting_name [string map {flush_pending flush_waiting} [$flush_pending getName]]
set waiting_n [add_net u_dispatch/flush_waiting_n]
set waiting_d [add_net u_dispatch/flush_waiting_d]
set pending_si [[$flush_pending findITerm SI] getNet]
set waiting [add_cell [[$flush_pending getMaster] getName] $waiting_name [list \
    CLK [[$flush_pending findITerm CLK] getNet] \
    SE [[$flush_pending findITerm SE] getNet] \
    SI $pending_si \
    D $waiting_d \
    QN $waiting_n]]

# scan: flush_waiting goes in just before flush_pending
[$flush_pending findITerm SI] disconnect
[$flush_pending findITerm SI] connect $waiting_n

# true tone_held and smp_first
set tone_held_p [add_net u_dispatch/eco_tone_held]
set smp_first_p [add_net u_dispatch/eco_smp_first]
add_cell INVx1 u_dispatch/eco_tone_held_inv [list A $tone_held_n Y $tone_held_p]
add_cell INVx1 u_dispatch/eco_smp_first_inv [list A $smp_first_n Y $smp_first_p]

# The new terms, in the polarity in which the reset gate reads fifo_flush:
#   !pending_term = (!fifo_flush | tone_held) & (!flush_waiting | !smp_first)
#   !waiting_term = (!fifo_flush | !tone_held) & (!flush_waiting | smp_first)
set term_cell [expr {$flush_inverted ? "OA22x2" : "OAI22x1"}]
set pending_term [add_net u_dispatch/eco_flush_pending_term]
set waiting_term [add_net u_dispatch/eco_flush_waiting_term]
add_cell $term_cell u_dispatch/eco_flush_pending_term [list \
    A1 $fifo_flush_n A2 $tone_held_p B1 $waiting_n B2 $smp_first_n Y $pending_term]
add_cell $term_cell u_dispatch/eco_flush_waiting_term [list \
    A1 $fifo_flush_n A2 $tone_held_n B1 $waiting_n B2 $smp_first_p Y $waiting_term]

# the reset gate takes the new term, and its copy feeds flush_waiting
set flush_pin [[$flush_input getMTerm] getName]
$flush_input disconnect
$flush_input connect $pending_term
set copy_pins {}
foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $flush_pin} {
        lappend copy_pins $pin $waiting_term
    } elseif {[$iterm isOutputSignal]} {
        lappend copy_pins $pin $waiting_d
    } else {
        lappend copy_pins $pin [$iterm getNet]
    }
}
add_cell [[$gate getMaster] getName] u_dispatch/eco_flush_waiting_reset $copy_pins

# Placement: each new cell starts beside flush_pending, and the legalizer
# moves only the new cells into free sites. All fill goes and comes back
# after the route (kdet_eco_close), as in the partition's ECO.
set box [$flush_pending getBBox]
foreach inst $new_cells {
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}
remove_fillers
kdet_eco_place
foreach inst $new_cells {
    set cell_box [$inst getBBox]
    puts "flush_eco: [$inst getName] [[$inst getMaster] getName] at\
        [format %.3f [expr {[$cell_box xMin] / 1000.0}]] [format %.3f [expr {[$cell_box yMin] / 1000.0}]] um"
}
kdet_eco_report "with the new cells (placement estimate on new nets)"

# Hold at the two D pins, on the placement estimate for the new nets: each
# pin under the closure's target of 15 ps gets a hold buffer in front of it,
# up to three, as the closure ECO does.
proc d_pin {inst} {
    foreach name [list [string map {\\ {}} [$inst getName]] [$inst getName]] {
        set pin [sta::find_pin "$name/D"]
        if {$pin ni {"" NULL}} {
            return $pin
        }
    }
    error "flush_eco.tcl: no timing pin for [$inst getName]/D"
}

# worst over both corners, in ps
proc d_slack {inst min_max} {
    return [get_property [d_pin $inst] [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
}

set hold_buffers 0
foreach flop [list $flush_pending $waiting] {
    for {set round 1} {$round <= 3} {incr round} {
        set slack [d_slack $flop min]
        puts "flush_eco: [$flop getName]/D hold [format %.1f $slack] ps, setup [format %.1f [d_slack $flop max]] ps"
        if {$slack >= 15.0} break
        set d [$flop findITerm D]
        set source [$d getNet]
        set buffered [add_net "[$source getName]_eco_hold_$round"]
        add_cell BUFx2_ASAP7_75t_R "u_dispatch/eco_hold_${hold_buffers}" [list A $source Y $buffered]
        set buffer [lindex $new_cells end]
        $d disconnect
        $d connect $buffered
        set box [$flop getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr hold_buffers
        kdet_eco_place
        estimate_parasitics -placement
        kdet_eco_read_spef $::env(KDET_ECO_BASE)/6_final.spef
    }
}
puts "flush_eco: $hold_buffers hold buffers"

# Routing: only the nets whose pins changed lose their wires.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $::kdet_eco::pins $name] || [dict get $::kdet_eco::pins $name] ne [kdet_eco_net_pins $net]} {
        lappend touched $name
    }
}
puts "flush_eco: [llength $touched] nets to route: [join $touched { }]"
set violations [kdet_eco_route $::env(REPORTS_DIR) $touched]
set stubs [kdet_eco_stubs $::env(RESULTS_DIR)]
puts "flush_eco: $stubs router stubs taken out"
set faults [kdet_eco_close $::env(REPORTS_DIR)]

# results, as the flow's final report writes them; the database first, and
# nothing after the extraction, which takes the router's patches out of the
# wires
write_db $::env(RESULTS_DIR)/6_final.odb
kdet_eco_changes
puts "flush_eco: detailed route $violations violations"
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

kdet_eco_extract $::env(RESULTS_DIR)/6_final.spef
kdet_eco_report after
foreach flop [list $flush_pending $waiting] {
    puts "flush_eco: [$flop getName]/D after the route: hold [format %.1f [d_slack $flop min]] ps,\
        setup [format %.1f [d_slack $flop max]] ps"
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        set faults [expr {$faults + 1}]
        puts "flush_eco: negative slack at the $corner corner"
    }
}

if {$violations || $faults} {
    error "flush_eco.tcl: the ECO is not clean ($violations router violations, $faults other faults)"
}
