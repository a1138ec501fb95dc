# Shared by the partition's views and the hand-off views

# One corner's Liberty only (write_timing_model takes the slowest corner
# loaded), then the database: slow and fast are the flow's corners, typical
# is sign-off's third, with any extra typical views the caller lists in
# KDET_TYPICAL_LIBS.
proc kdet_read_corner {corner} {
    if {$corner eq "typical"} {
        set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(KDET_MACRO_LIBS)]
        if {[info exists ::env(KDET_TYPICAL_LIBS)]} {
            lappend libraries {*}$::env(KDET_TYPICAL_LIBS)
        }
    } else {
        set libraries $::env([string toupper $corner]_LIB_FILES)
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::env(KDET_VIEW_ODB)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Mean, earliest and latest rising clock arrival over a list of clock pins,
# and their count, in the units of the loaded libraries (ps on this kit).
# Pins with no arrival are left out; none at all is an error of the caller's.

proc kdet_arrival_summary {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        return {}
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    return [list [format %.1f [expr {$sum / [llength $arrivals]}]] [format %.1f [lindex $arrivals 0]] \
        [format %.1f [lindex $arrivals end]] [llength $arrivals]]
}
