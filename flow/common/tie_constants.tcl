# Constants through inverters and buffers become tie cells
#
# With the hierarchy kept at synthesis, a constant output of one module can
# reach another through an inverter or a buffer. Repair sees no transition
# on such a net and leaves it alone, while sign-off times its slew: in
# kdet_part 08 one INVx1 behind a TIELO drove 47 pins at 551 ps. Each such
# cell is replaced by the tie cell of its output's value, before the flow
# gives every tie load a cell of its own.

proc kdet_tie_value {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match TIELO* $master]} {
            return 0
        }
        if {[string match TIEHI* $master]} {
            return 1
        }
    }
    return ""
}

set block [ord::get_db_block]
set tie_masters [dict create \
    0 [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] \
    1 [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]]
set tie_pins [dict create 0 L 1 H]
set folded 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)x} $master -> kind]} continue
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        set value [kdet_tie_value [$input getNet]]
        if {$value eq ""} continue
        if {$kind eq "INV"} {
            set value [expr {1 - $value}]
        }
        set net [$output getNet]
        set source [$input getNet]
        set name [$inst getName]
        $output disconnect
        $input disconnect
        odb::dbInst_destroy $inst
        # a tie cell left with no load goes too
        set loads 0
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$source getBTerms]] == 0} {
            foreach iterm [$source getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $source
        }
        set tie [odb::dbInst_create $block [dict get $tie_masters $value] "${name}_tie"]
        [$tie findITerm [dict get $tie_pins $value]] connect $net
        incr folded
        set changed 1
    }
}
puts "tie_constants: $folded inverters and buffers behind tie cells replaced by tie cells"
