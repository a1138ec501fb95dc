# kdet_part pins, all on the north edge facing the top's strip. West to east
# they follow the top: samples, table writes, the clock at the centre, LLRs,
# slot release, then reset and test. Each bus runs from bit 0 in the west,
# with its handshake after its data.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set west_groups [list \
    [concat [bus smp_data 48] [bus smp_tag 16] smp_first smp_valid smp_credit] \
    [concat [bus tw_data 64] [bus tw_addr 10] [bus tw_target 2] tw_valid]]
set east_groups [list \
    [concat [bus llr_data 64] [bus llr_tag 16] llr_sat llr_last llr_valid llr_ready] \
    [concat slot_release_valid [bus slot_release_slot 3]] \
    [concat rst_core_n reset_done test_mode scan_en [bus scan_in 4] [bus scan_out 4]]]

# M5 tracks, every fourth one, 0.192 um apart
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {4 * $track_pitch}]
set group_gap 1.2
set pin_size {0.024 0.192}

proc on_track {x offset pitch} {
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc place_group {pins x pitch size y} {
    foreach pin $pins {
        if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
            error "pins.tcl: no port $pin"
        }
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size $size -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

set centre [on_track [expr {($die_west + $die_east) / 2}] $track_offset $track_pitch]
set x [on_track [expr {$die_west + $group_gap}] $track_offset $track_pitch]
foreach group $west_groups {
    set x [expr {[place_group $group $x $pin_pitch $pin_size $die_north] + $group_gap}]
}
if {$x > $centre - $group_gap} {
    error "pins.tcl: the western groups run past the clock pin"
}
place_pin -pin_name clk_core -layer M5 -location [list $centre $die_north] -pin_size $pin_size -force_to_die_boundary

set x [on_track [expr {$centre + 2 * $group_gap}] $track_offset $track_pitch]
foreach group $east_groups {
    set x [expr {[place_group $group $x $pin_pitch $pin_size $die_north] + $group_gap}]
}
if {$x > $die_east} {
    error "pins.tcl: the eastern groups run past the north-east corner"
}

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
