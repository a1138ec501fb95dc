# Release 1.1's fixes of the top as a functional ECO of release 1.0's routed
# top (eco/kdet_dispatch_flush.patch and eco/kdet_config_hold.patch)
#
# Sample flush: flush_pending took fifo_flush directly. It now takes
#   fifo_flush & !tone_held | flush_waiting & smp_first
# and the new register flush_waiting takes
#   fifo_flush & tone_held | flush_waiting & !smp_first
# both behind the same synchronous reset. The gate that gave flush_pending
# its reset stays, with its fifo_flush input moved to the new term, and a
# copy of it feeds flush_waiting, so the reset needs no tracing.
#
# Configuration hold: the table ingress gets two registers, chest_header
# (the next beat is a header) and config_taken (a configuration header was
# taken), and its ready register takes its old input and none of the taken
# header, config_taken and config_active. In the copy engine, config_active
# is set by config_taken where it was set by config_request, the held slot
# loads from port_data where it loaded from config_slot, and the age counter
# takes its old input and config_request. Both fixes build their new logic
# from register outputs, port nets and the one net of the hierarchy that
# stays (config_request), so no other cone is traced.
#
# Every other cell keeps its place, each new register takes the clock leaf
# of the register it works with and sits before it on its scan chain, and
# only the nets whose pins change are routed again.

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
        error "r11_eco.tcl: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [[ord::get_db_block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "r11_eco.tcl: no net $name"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "r11_eco.tcl: [$net getName] has no driver"
}

# Each new cell is placed beside the cell it serves. New cells take the Vt
# of that cell.
set new_cells {}
set anchors [dict create]

proc add_cell {master_name name anchor pins} {
    upvar ::block block ::db db ::new_cells new_cells ::anchors anchors
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        regexp {_ASAP7_75t_(\w+)$} [[$anchor getMaster] getName] -> vt
        set master [$db findMaster ${master_name}_ASAP7_75t_$vt]
    }
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "r11_eco.tcl: cannot add $master_name as $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    dict set anchors $inst $anchor
    return $inst
}

# Nets take a suffix of their own, since a netlist reader takes a net and a
# cell of one name for a clash.
proc add_net {name} {
    upvar ::block block
    set name ${name}_net
    if {[$block findNet $name] ne "NULL"} {
        error "r11_eco.tcl: net $name exists"
    }
    return [odb::dbNet_create $block $name]
}

# A register's true output: the scan flops give QN alone.
proc true_output {flop} {
    set name "[string map {\\ {} $ _ [ _ ] _} [$flop getName]]_eco_q"
    set net [[ord::get_db_block] findNet ${name}_net]
    if {$net eq "NULL"} {
        set net [add_net $name]
        add_cell INVx1 ${name}_inv $flop [list A [[$flop findITerm QN] getNet] Y $net]
    }
    return $net
}

# A new register after an existing one on its clock leaf, scan enable and
# scan chain, named as the synthesis of the patched RTL names it
proc add_register {name after d} {
    set qn [add_net "[string map {$ _} $name]_eco_qn"]
    set register [add_cell [[$after getMaster] getName] $name $after [list \
        CLK [[$after findITerm CLK] getNet] \
        SE [[$after findITerm SE] getNet] \
        SI [[$after findITerm SI] getNet] \
        D $d \
        QN $qn]]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $qn
    return $register
}

# A new gate between a register's D pin and its old input
proc gate_d_pin {flop master_name pins} {
    set d [$flop findITerm D]
    set old [$d getNet]
    set name [string map {\\ {} $ _ [ _ ] _} [$flop getName]]
    set gated [add_net ${name}_eco_d]
    $d disconnect
    $d connect $gated
    return [add_cell $master_name ${name}_eco_d $flop [list {*}[string map [list OLD $old] $pins] Y $gated]]
}

# register names of the patched RTL's synthesis, by module instance
proc synth_registers {netlist} {
    set names [dict create]
    set file [open $netlist]
    set scope ""
    while {[gets $file line] >= 0} {
        if {[regexp {^module \\\S+\$kdet_top\.(\S+) } $line -> path]} {
            set scope "[string map {. /} $path]/"
        } elseif {[regexp {^module kdet_top\(} $line]} {
            set scope ""
        } elseif {[regexp {^\s+(DFF\S+|SDF\S+)\s+\\(\S+)\s+\($} $line -> master name]} {
            regexp {^([^$]+)(\$.*)?$} $name -> base suffix
            dict set names "$scope$base" "$scope$name"
        }
    }
    close $file
    return $names
}

set fifo_flush [find_register {^u_sample_fifo/fifo_flush\$}]
set flush_pending [find_register {^u_dispatch/flush_pending\$}]
set tone_held [find_register {^u_dispatch/tone_held\$}]
set smp_first [find_register {^u_dispatch/smp_first\$}]
foreach inst [list $fifo_flush $flush_pending $tone_held $smp_first] {
    puts "r11_eco: [$inst getName] [[$inst getMaster] getName]"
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
        error "r11_eco.tcl: [$gate_net getName] has no driver"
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
    puts "r11_eco: reset gate [$gate getName] [[$gate getMaster] getName] pin [[$iterm getMTerm] getName]\
        from [$source getName], inverted $inverted"
    if {$source eq $fifo_flush} {
        if {$flush_input ne ""} {
            error "r11_eco.tcl: fifo_flush reaches [$gate getName] twice"
        }
        set flush_input $iterm
        set flush_inverted $inverted
    }
}
if {$flush_input eq ""} {
    error "r11_eco.tcl: fifo_flush does not reach [$gate getName]"
}
if {[llength [[[$gate findITerm Y] getNet] getITerms]] < 2} {
    error "r11_eco.tcl: [$gate getName] has no load"
}

# The cell pins of one module that a signal of its ports reaches, in release
# 1.0's synthesis. The flow keeps cell names, but its buffers rename the
# nets between modules.
proc synth_loads {netlist module signal} {
    set loads {}
    set file [open $netlist]
    set inside 0
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^module \\\S+\$kdet_top\.(\S+) } $line -> path]} {
            set inside [expr {$path eq $module}]
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s+\S+\s+(\S+)\s+\($} $line -> name]} {
            set cell [string trimleft $name \\]
        } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
            if {[string trim $net] eq $signal} {
                lappend loads $cell $pin
            }
        }
    }
    close $file
    if {![llength $loads]} {
        error "r11_eco.tcl: $signal reaches no cell of $module in $netlist"
    }
    return $loads
}

proc moved_loads {module signal} {
    set found {}
    set prefix [string map {. /} $module]
    foreach {cell pin} [synth_loads $::env(KDET_ECO_SYNTH_BASE) $module $signal] {
        set inst [[ord::get_db_block] findInst $prefix/$cell]
        if {$inst eq "NULL"} {
            error "r11_eco.tcl: $prefix/$cell of release 1.0's synthesis is not in the layout"
        }
        lappend found [$inst findITerm $pin]
    }
    return $found
}

set synth_names [synth_registers $::env(KDET_ECO_SYNTH)]
proc synth_name {base} {
    if {![dict exists $::synth_names $base]} {
        error "r11_eco.tcl: the patched RTL's synthesis has no register $base"
    }
    return [dict get $::synth_names $base]
}

# the router told which nets change from here on
global_route -start_incremental

# sample flush

set fifo_flush_n [[$fifo_flush findITerm QN] getNet]
set tone_held_n [[$tone_held findITerm QN] getNet]
set waiting_d [add_net u_dispatch/flush_waiting_eco_d]
set waiting [add_register [synth_name u_dispatch/flush_waiting] $flush_pending $waiting_d]
set waiting_n [[$waiting findITerm QN] getNet]
set tone_held_p [true_output $tone_held]

# smp_first sits about 110 um from flush_pending: a buffer beside it drives
# the long net, and the true value is made at the far end. Driven from its
# QN and an INVx1 there, the net read 359 ps of slew at SS, over the 320 ps
# limit (r11 top 03).
set smp_first_n [add_net u_dispatch/smp_first_eco_far_n]
add_cell BUFx4 u_dispatch/smp_first_eco_far_n $smp_first [list A [[$smp_first findITerm QN] getNet] Y $smp_first_n]
set smp_first_p [add_net u_dispatch/smp_first_eco_far]
add_cell INVx1 u_dispatch/smp_first_eco_far $flush_pending [list A $smp_first_n Y $smp_first_p]

# The new terms, in the polarity in which the reset gate reads fifo_flush:
#   !pending_term = (!fifo_flush | tone_held) & (!flush_waiting | !smp_first)
#   !waiting_term = (!fifo_flush | !tone_held) & (!flush_waiting | smp_first)
set term_cell [expr {$flush_inverted ? "OA22x2" : "OAI22x1"}]
set pending_term [add_net u_dispatch/flush_pending_eco_term]
set waiting_term [add_net u_dispatch/flush_waiting_eco_term]
add_cell $term_cell u_dispatch/flush_pending_eco_term $flush_pending [list \
    A1 $fifo_flush_n A2 $tone_held_p B1 $waiting_n B2 $smp_first_n Y $pending_term]
add_cell $term_cell u_dispatch/flush_waiting_eco_term $flush_pending [list \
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
add_cell [[$gate getMaster] getName] u_dispatch/flush_waiting_eco_reset $flush_pending $copy_pins

# configuration hold: registers and nets of release 1.0

set ready [find_register {^u_tables/u_ingress/s_chest_tready\$}]
set port_valid [find_register {^u_tables/u_ingress/port_valid\$}]
set port_last [find_register {^u_tables/u_ingress/port_last\$}]
foreach bit {3 4 60 61 62 63} {
    set data_d($bit) [[[find_register "^u_tables/u_ingress/port_data\\\[$bit\\\]\\\$"] findITerm D] getNet]
}
set active [find_register {^u_tables/u_copy/config_active\$}]
set ages [list [find_register {^u_tables/u_copy/config_age\[0\]\$}] [find_register {^u_tables/u_copy/config_age\[1\]\$}]]
set request [find_net u_tables/config_request]
foreach inst [list $ready $port_valid $port_last $active {*}$ages] {
    puts "r11_eco: [$inst getName] [[$inst getMaster] getName]"
}

# The port's accept behind the core reset is port_valid's input, and the
# data bits are those of port_data's inputs, after the flow's hold buffers.
set accepted [[$port_valid findITerm D] getNet]
set last [[$port_last findITerm D] getNet]

# The core reset of the tables, at the leaf of its buffer tree nearest to
# port_valid.
set reset_nets {}
set pending [list [find_net {core_reset[3]}]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
set valid_box [$port_valid getBBox]
set reset ""
set nearest 0
foreach net $reset_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match u_tables/u_ingress/* [[$iterm getInst] getName]]} continue
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$valid_box xMin]) + abs([$box yMin] - [$valid_box yMin])}]
        if {$reset eq "" || $distance < $nearest} {
            set reset $net
            set nearest $distance
        }
    }
}
if {$reset eq ""} {
    error "r11_eco.tcl: the tables' reset reaches no cell of the ingress"
}
puts "r11_eco: core reset of the ingress from [$reset getName]"

# config_taken = accepted & chest_header & tlast & type 1 & slot under 24
set header_d [add_net u_tables/u_ingress/chest_header_eco_d]
set taken_d [add_net u_tables/u_ingress/config_taken_eco_d]
set header [add_register [synth_name u_tables/u_ingress/chest_header] $port_valid $header_d]
set taken [add_register [synth_name u_tables/u_ingress/config_taken] $port_valid $taken_d]
set header_p [true_output $header]
set type_high [add_net u_tables/u_ingress/config_taken_eco_type]
set slot_ok [add_net u_tables/u_ingress/config_taken_eco_slot]
set taken_term [add_net u_tables/u_ingress/config_taken_eco_term]
add_cell NOR3x1 u_tables/u_ingress/config_taken_eco_type $port_valid [list \
    A $data_d(63) B $data_d(62) C $data_d(61) Y $type_high]
add_cell NAND2x1 u_tables/u_ingress/config_taken_eco_slot $port_valid [list A $data_d(4) B $data_d(3) Y $slot_ok]
add_cell AND5x1 u_tables/u_ingress/config_taken_eco_term $port_valid [list \
    A $accepted B $last C $data_d(60) D $type_high E $header_p Y $taken_term]
add_cell AND2x2 u_tables/u_ingress/config_taken_eco_d $port_valid [list A $taken_term B $slot_ok Y $taken_d]

# chest_header = reset | accepted ? tlast : chest_header
set accepted_n [add_net u_tables/u_ingress/chest_header_eco_accepted_n]
set header_next [add_net u_tables/u_ingress/chest_header_eco_next]
add_cell INVx1 u_tables/u_ingress/chest_header_eco_accepted_n $port_valid [list A $accepted Y $accepted_n]
add_cell AO22x1 u_tables/u_ingress/chest_header_eco_next $port_valid [list \
    A1 $accepted A2 $last B1 $accepted_n B2 $header_p Y $header_next]
add_cell OR2x2 u_tables/u_ingress/chest_header_eco_d $port_valid [list A $reset B $header_next Y $header_d]

# ready stays 0 from a configuration header's acceptance until its write
set taken_d_n [add_net u_tables/u_ingress/config_taken_eco_d_n]
add_cell INVx1 u_tables/u_ingress/config_taken_eco_d_n $port_valid [list A $taken_d Y $taken_d_n]
gate_d_pin $ready AND4x1 [list A OLD B $taken_d_n C [[$taken findITerm QN] getNet] D [[$active findITerm QN] getNet]]

# the copy engine: config_active set by config_taken, the age waits for
# config_request, the held slot from port_data
set taken_p [true_output $taken]
set moved 0
foreach iterm [moved_loads u_tables.u_copy config_request] {
    puts "r11_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from config_request to config_taken"
    $iterm disconnect
    $iterm connect $taken_p
    incr moved
}
if {$moved != 1} {
    error "r11_eco.tcl: config_request has $moved loads in the copy engine, not one"
}
foreach age $ages {
    gate_d_pin $age AND2x2 [list A OLD B $request]
}
set slot_nets {}
set inputs_left {}
for {set bit 0} {$bit < 5} {incr bit} {
    set data_p [true_output [find_register "^u_tables/u_ingress/port_data\\\[$bit\\\]\\\$"]]
    set loads [moved_loads u_tables.u_copy "config_slot\[$bit\]"]
    if {![llength $loads]} {
        error "r11_eco.tcl: config_slot\[$bit\] has no load in the copy engine"
    }
    foreach iterm $loads {
        puts "r11_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from config_slot\[$bit\] to port_data\[$bit\]"
        lappend slot_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $data_p
    }
}

# Cells left without a load (the slot's path out of the ingress) go, and
# then those before them that had no other load.
set removed 0
set emptied $slot_nets
while {[llength $emptied]} {
    set net [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver ne "" && ![[$driver getMaster] isSequential] && [[$driver getMaster] getType] eq "CORE"} {
        puts "r11_eco: [$driver getName] [[$driver getMaster] getName] has no load, removed"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs_left [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        foreach input $inputs_left {
            lappend emptied $input
        }
        set inputs_left {}
    }
}
puts "r11_eco: [llength $new_cells] cells added, $removed removed"

# Every register of the changed modules takes the name that the patched
# RTL's synthesis gives it.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_dispatch|u_tables/u_ingress|u_tables/u_copy)/[^/]+$} $name]} continue
    regexp {^([^$]+)(\$.*)?$} $name -> base suffix
    if {![dict exists $synth_names $base]} {
        error "r11_eco.tcl: register $name is not in the patched RTL's synthesis"
    }
    set wanted [dict get $synth_names $base]
    if {$wanted ne $name} {
        puts "r11_eco: $name renamed $wanted"
        $inst rename [string map {[ \\[ ] \\]} $wanted]
    }
}

# Placement: each new cell starts on the cell it serves, and the legalizer
# moves only the new cells into free sites. All fill goes and comes back
# after the route (kdet_eco_close), as in the partition's ECO.
foreach inst $new_cells {
    set box [[dict get $anchors $inst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}
remove_fillers
kdet_eco_place
foreach inst $new_cells {
    set cell_box [$inst getBBox]
    puts "r11_eco: [$inst getName] [[$inst getMaster] getName] at\
        [format %.3f [expr {[$cell_box xMin] / 1000.0}]] [format %.3f [expr {[$cell_box yMin] / 1000.0}]] um"
}
estimate_parasitics -placement
kdet_eco_read_spef $::env(KDET_ECO_BASE)/6_final.spef
kdet_eco_report "with the new cells (placement estimate on new nets)"

# Hold at the changed D pins, on the placement estimate for the new nets:
# each pin under 0 ps gets a hold buffer in front of it, up to three. The
# estimate reads these short nets about 20 ps worse than the route (the
# ready register's pin: 24.1 ps with three buffers, 43.6 ps routed), so the
# closure's target of 15 ps put three buffers there and left 2.7 ps of setup
# at SS (r11 top 01).
proc d_pin {inst} {
    foreach name [list [string map {\\ {}} [$inst getName]] [$inst getName]] {
        set pin [sta::find_pin "$name/D"]
        if {$pin ni {"" NULL}} {
            return $pin
        }
    }
    error "r11_eco.tcl: no timing pin for [$inst getName]/D"
}

# worst over both corners, in the libraries' ps
proc d_slack {inst min_max} {
    return [get_property [d_pin $inst] [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
}

set changed_flops [list $flush_pending $waiting $header $taken $ready $active {*}$ages]
for {set bit 0} {$bit < 5} {incr bit} {
    lappend changed_flops [find_register "^u_tables/u_copy/config_held_slot\\\[$bit\\\]\\\$"]
}
set hold_buffers 0
foreach flop $changed_flops {
    for {set round 1} {$round <= 3} {incr round} {
        set slack [d_slack $flop min]
        puts "r11_eco: [$flop getName]/D hold [format %.1f $slack] ps, setup [format %.1f [d_slack $flop max]] ps"
        if {$slack >= 0.0} break
        set d [$flop findITerm D]
        set source [$d getNet]
        set buffered [add_net "[$source getName]_eco_hold_$round"]
        set buffer [add_cell BUFx2_ASAP7_75t_R "eco_hold_${hold_buffers}" $flop [list A $source Y $buffered]]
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
puts "r11_eco: $hold_buffers hold buffers"

# Routing: only the nets whose pins changed lose their wires.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $::kdet_eco::pins $name] || [dict get $::kdet_eco::pins $name] ne [kdet_eco_net_pins $net]} {
        lappend touched $name
    }
}
puts "r11_eco: [llength $touched] nets to route: [join $touched { }]"
set violations [kdet_eco_route $::env(REPORTS_DIR) $touched]
set stubs [kdet_eco_stubs $::env(RESULTS_DIR)]
puts "r11_eco: $stubs router stubs taken out"
set faults [kdet_eco_close $::env(REPORTS_DIR)]

# results, as the flow's final report writes them; the database first, and
# nothing after the extraction, which takes the router's patches out of the
# wires
write_db $::env(RESULTS_DIR)/6_final.odb
kdet_eco_changes
puts "r11_eco: detailed route $violations violations"
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

kdet_eco_extract $::env(RESULTS_DIR)/6_final.spef
kdet_eco_report after
foreach flop $changed_flops {
    puts "r11_eco: [$flop getName]/D after the route: hold [format %.1f [d_slack $flop min]] ps,\
        setup [format %.1f [d_slack $flop max]] ps"
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        set faults [expr {$faults + 1}]
        puts "r11_eco: negative slack at the $corner corner"
    }
}

if {$violations || $faults} {
    error "r11_eco.tcl: the ECO is not clean ($violations router violations, $faults other faults)"
}
