# SLVT share of each level's final netlist
# Usage: tclsh scripts/vt_share.tcl LEVEL NETLIST [LEVEL NETLIST ...]

# At most a quarter of the cells may be SLVT. Cells are the kit's standard
# cells, without fill, decap and taps. Macros (the SRAMs and, at the top, the
# partitions) are not cells here.

set limit 25.0
set macros {^(fakeram_\w+|fakeregfile_\w+|kdet_part)$}
set physical {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_}
set keywords {module endmodule input output inout wire assign}

set failed 0
set summary {}
foreach {level netlist} $argv {
    if {![file readable $netlist]} {
        puts "$level: $netlist is missing"
        set failed 1
        lappend summary "$level: no netlist"
        continue
    }
    set counts [dict create SL 0 L 0 R 0 SRAM 0]
    set skipped 0
    set macro_count 0
    set unknown {}
    set channel [open $netlist r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> cell instance]} continue
        if {$cell in $keywords} continue
        if {[regexp $physical $cell]} {
            incr skipped
        } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $cell -> flavour]} {
            dict incr counts $flavour
        } elseif {[regexp $macros $cell]} {
            incr macro_count
        } else {
            lappend unknown $cell
        }
    }
    close $channel

    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {[llength $unknown]} {
        puts "$level: [llength $unknown] instances of cells that are neither the kit's nor a macro, for example [lindex $unknown 0]"
        set failed 1
        lappend summary "$level: unknown cells"
        continue
    }
    if {$cells == 0} {
        puts "$level: no standard cell in $netlist"
        set failed 1
        lappend summary "$level: no cells"
        continue
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "%s: SLVT %d, LVT %d, RVT %d, SRAM %d of %d cells (%d fill, decap and tap and %d macros not counted): %.2f%% SLVT" \
        $level [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts SRAM] $cells $skipped $macro_count $share]
    lappend summary [format "%s %.2f%% (%d of %d cells)" $level $share [dict get $counts SL] $cells]
    if {$share > $limit} {
        set failed 1
    }
}
if {![llength $summary]} {
    puts "VT_SHARE FAIL: no netlist given"
    exit 1
}
puts "VT_SHARE [expr {$failed ? "FAIL" : "PASS"}]: [join $summary {, }], limit $limit%"
exit $failed
