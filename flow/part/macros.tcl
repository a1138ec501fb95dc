# kdet_part macros: the H tables and the sample staging stacked along the west
# edge with their pins facing east into the matched filter, and the G table in
# the north-east with its pins facing west into the Richardson lanes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# The macros are found by their kit cell and the name of the wrapper
# instance that holds them, and each role must be found exactly as many
# times as the partition holds it.
proc find_macros_by_role {block cell pattern count role} {
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $cell && [regexp $pattern $name]} {
            lappend names $name
        }
    }
    if {[llength $names] != $count} {
        error "macros.tcl: $count $role macros expected, found [llength $names]: $names"
    }
    return [lsort -dictionary $names]
}
set h_macros [find_macros_by_role $block fakeram_256x64 $::env(KDET_H_MACROS) 3 H]
set g_macro [find_macros_by_role $block fakeram_256x64 $::env(KDET_G_MACROS) 1 G]
set staging_macro [find_macros_by_role $block fakeregfile_128x64 {.} 1 staging]

proc macro_size {block name} {
    set master [[$block findInst $name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The kit's SRAMs have every pin on their west edge, so the west stack is
# mirrored (MY) to face east. From the north: staging, H0, H1, H2, below a
# strip along the north edge that is left for the boundary registers.
set north_strip 10.8
set gap 1.08
set y [expr {$core_north - $north_strip}]
foreach name [concat $staging_macro $h_macros] {
    lassign [macro_size $block $name] width height
    place_macro -macro_name $name -location [list $core_west [expr {$y - $height}]] -orientation MY
    set y [expr {[[[$block findInst $name] getBBox] yMin] / double($dbu) - $gap}]
}

# The G table sits in the north-east corner, level with the top of the stack.
lassign [macro_size $block $g_macro] g_width g_height
set g_top [expr {$core_north - $north_strip}]
place_macro -macro_name $g_macro -location [list [expr {$core_east - $g_width}] [expr {$g_top - $g_height}]] -orientation R0

# hold buffer room
# Each SRAM input needs about 50 ps of hold at every corner, a few buffers
# each, and they must sit at the pins. A strip in front of every pin edge is
# kept half empty of other logic.
set hold_strip 4.0
foreach name [concat $h_macros $staging_macro $g_macro] {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$name eq $g_macro} {
        create_blockage -region [list [expr {$x0 - $hold_strip}] $y0 $x0 $y1] -max_density 50
    } else {
        create_blockage -region [list $x1 $y0 [expr {$x1 + $hold_strip}] $y1] -max_density 50
    }
    [$block findInst $name] setPlacementStatus LOCKED
}
