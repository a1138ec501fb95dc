# Abstract LEF and timing model of a routed partition, for one corner

# write_timing_model gives every view the clock-to-output of the slowest corner
# loaded, so each corner is written in a session of its own, with only that
# corner's Liberty. The SDC is read in views mode, which puts no driving cell
# on the clock pin, since the model would count it into every arc.
set corner $::env(KDET_VIEW_CORNER)
set views $::env(KDET_VIEWS)
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] view_common.tcl]
kdet_read_corner $corner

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
set pins {}
foreach register [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend pins [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
}
set summary [kdet_arrival_summary $pins]
if {[llength $summary] == 0} {
    error "views.tcl: no clock arrival at any register"
}
set stream [open $views/$::env(DESIGN_NAME)_$corner.latency w]
puts $stream [join $summary " "]
close $stream

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
