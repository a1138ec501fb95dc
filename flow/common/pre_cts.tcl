# Before the clock tree

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The kit's SRAMs and register files go on the register tree, not on a macro
# tree of their own: their clock pins leave the clock root here and are hung
# on the leaf net of the nearest register after the tree is built
# (post_cts.tcl). A hardened partition stays a sink of the tree builder.
set ::kdet_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match clk_* [$bterm getName]]} {
                lappend ::kdet_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$bterm getName]]
                $iterm disconnect
                break
            }
        }
    }
}
puts "pre_cts: [llength $::kdet_macro_clock_pins] macro clock pins taken off the clock root"

# At the top, the trunk and the region taps are built here, and the tree
# builder works only below them.
if {[info exists ::env(KDET_CLOCK_TRUNK_TCL)]} {
    source $::env(KDET_CLOCK_TRUNK_TCL)
}
