# kdet_top pins. The three buses go on the north edge, west to east samples,
# channel estimates and LLRs, each centred over its third of the edge, from
# bit 0 in the west and with its handshake after its data. Clocks, resets and
# scan go on the west edge beside the strip of top logic.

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

proc on_track {x offset pitch} {
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc place_row {pins layer start step size fixed_coordinate vertical} {
    set position $start
    foreach pin $pins {
        if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
            error "pins.tcl: no port $pin"
        }
        set location [expr {$vertical ? [list $fixed_coordinate $position] : [list $position $fixed_coordinate]}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# north edge, M5, 20 tracks apart
set buses [list \
    [concat [bus s_smp_tdata 64] [bus s_smp_tuser 13] s_smp_tlast s_smp_tvalid s_smp_tready] \
    [concat [bus s_chest_tdata 64] s_chest_tlast s_chest_tvalid s_chest_tready] \
    [concat [bus m_llr_tdata 64] [bus m_llr_tuser 17] m_llr_tlast m_llr_tvalid m_llr_tready]]
set m5_offset 0.012
set m5_pitch 0.048
set bus_pitch [expr {20 * $m5_pitch}]
set third [expr {($die_east - $die_west) / 3}]
set index 0
foreach pins $buses {
    set centre [expr {$die_west + ($index + 0.5) * $third}]
    set start [on_track [expr {$centre - [llength $pins] * $bus_pitch / 2}] $m5_offset $m5_pitch]
    place_row $pins M5 $start $bus_pitch {0.024 0.192} $die_north 0
    incr index
}

# west edge, M4, from the top of the strip down
set west_pins [concat clk_core clk_smp rst_core_n rst_smp_n test_mode scan_en [bus scan_in 24] [bus scan_out 24]]
set m4_offset 0.012
set m4_pitch 0.048
# 54 pins at ten tracks stay within the strip, clear of P0
set west_pitch [expr {10 * $m4_pitch}]
set start [on_track [expr {$die_north - 4.0}] $m4_offset $m4_pitch]
place_row $west_pins M4 $start [expr {-$west_pitch}] {0.192 0.024} $die_west 1

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
