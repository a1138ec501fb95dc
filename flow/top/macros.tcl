# kdet_top macros: the four partitions in a row under the strip of top logic,
# the LLR rings at the east end, and the sample FIFO and H staging in the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

proc find_macros_by_cell {block cell count} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        error "macros.tcl: $count $cell expected, found [llength $names]: $names"
    }
    return [lsort -dictionary $names]
}

proc macro_box {block name} {
    set box [[$block findInst $name] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc macro_size {block name} {
    set master [[$block findInst $name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# partitions, P0 to P3 from the west, all R0 with their pins facing the strip
set channel 10.0
set x $core_west
foreach name [find_macros_by_cell $block kdet_part 4] {
    place_macro -macro_name $name -location [list $x $core_south] -orientation R0
    set x [expr {[lindex [macro_box $block $name] 2] + $channel}]
}
set row_top [lindex [macro_box $block $name] 3]

# LLR rings, stacked at the east end beside P3 with their pins facing west,
# the upper one level with the top of the partition row
set gap 1.08
set y $row_top
foreach name [find_macros_by_cell $block fakeram_256x128 2] {
    lassign [macro_size $block $name] width height
    place_macro -macro_name $name -location [list [expr {$core_east - $width}] [expr {$y - $height}]] -orientation R0
    set y [expr {[lindex [macro_box $block $name] 1] - $gap}]
}

# sample FIFO in the west of the strip, against the north edge and facing
# east towards the dispatcher
set margin 2.16
set fifo [find_macros_by_cell $block fakeregfile_64x64 1]
lassign [macro_size $block $fifo] width height
place_macro -macro_name $fifo -location [list [expr {$core_west + 40.0}] [expr {$core_north - $margin - $height}]] -orientation MY

# H staging in the middle of the strip, east of the channel-estimate pins and
# facing west towards the ingress and the Gram engine
set staging [find_macros_by_cell $block fakeram_256x64 1]
lassign [macro_size $block $staging] width height
place_macro -macro_name $staging -location [list [expr {($core_west + $core_east) / 2 + 20.0}] [expr {$core_north - $margin - $height}]] -orientation R0

# hold buffer room in front of every SRAM pin edge, as in the partition
set hold_strip 4.0
foreach name [concat [find_macros_by_cell $block fakeram_256x128 2] $fifo $staging] {
    lassign [macro_box $block $name] x0 y0 x1 y1
    set orient [[$block findInst $name] getOrient]
    if {$orient eq "MY"} {
        create_blockage -region [list $x1 $y0 [expr {$x1 + $hold_strip}] $y1] -max_density 50
    } else {
        create_blockage -region [list [expr {$x0 - $hold_strip}] $y0 $x0 $y1] -max_density 50
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
