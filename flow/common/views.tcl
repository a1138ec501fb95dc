# Abstract LEF and timing model of a routed partition, for one corner

# write_timing_model gives every view the clock-to-output of the slowest corner
# loaded, so each corner is written in a session of its own, with only that
# corner's Liberty. The SDC is read in views mode, which puts no driving cell
# on the clock pin, since the model would count it into every arc.
set corner $::env(KDET_VIEW_CORNER)
set views $::env(KDET_VIEWS)
source $::env(PLATFORM_TCL)
# The flow's corners are slow and fast. Sign-off wants a typical view too.
if {$corner eq "typical"} {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(KDET_MACRO_LIBS)]
} else {
    set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(KDET_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::env(KDET_MODE) views
# the built tree's arrivals count, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(KDET_SDC)
# The routed database comes with the flow's extraction, one set of RC rules
# for every corner; a placed one with the placement estimate.
if {[info exists ::env(KDET_VIEW_SPEF)] && $::env(KDET_VIEW_SPEF) ne ""} {
    read_spef $::env(KDET_VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# The partition's own clock insertion at this corner, from the clock pin to
# its registers, for the top's clock balance. The model's clock tree path
# arcs are no use for it (0 ps and 1.9 ns at the slow corner).
set arrivals {}
foreach register [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    set arrival [get_property [get_pins -of_objects $register -filter "lib_pin_name == CLK"] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend arrivals $arrival
    }
}
if {[llength $arrivals] == 0} {
    error "views.tcl: no clock arrival at any register"
}
set arrivals [lsort -real $arrivals]
set sum 0.0
foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
}
set stream [open $views/$::env(DESIGN_NAME)_$corner.latency w]
puts $stream "[format %.1f [expr {$sum / [llength $arrivals]}]] [format %.1f [lindex $arrivals 0]] [format %.1f [lindex $arrivals end]] [llength $arrivals]"
close $stream

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
