# Earliest and latest clock-to-output of a routed partition, for one corner
#
# write_timing_model gives each registered output one clock-to-output arc,
# taken from the latest arrival with the derates set aside (OpenSTA's
# MakeTimingModel keeps the maximum), so a top that times hold on the model
# reads each path out of the partition up to this spread late. make
# part-output-spread writes it beside the views, for the integration notes;
# flat timing over all levels reads the real arrivals.
#
# Written: one line a registered output, "port rise fall max_rise max_fall",
# the earliest and the latest arrival without derate, in ps from the
# clock's edge at the partition's clock pin.

set corner $::env(KDET_VIEW_CORNER)
set views $::env(KDET_VIEWS)
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] view_common.tcl]
kdet_read_corner $corner

set ::env(KDET_MODE) views
set ::clock_tree_built 1
read_sdc $::env(KDET_SDC)
if {![info exists ::env(KDET_VIEW_SPEF)] || $::env(KDET_VIEW_SPEF) eq ""} {
    error "output_spread.tcl: needs the routed partition's parasitics (KDET_VIEW_SPEF)"
}
read_spef $::env(KDET_VIEW_SPEF)
# as the model is written: no derate, no port delays on the outputs
unset_timing_derate

set lines {}
set ports [dict create]
foreach object [all_outputs] {
    dict set ports [get_full_name $object] $object
}
foreach port [lsort [dict keys $ports]] {
    set values {}
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
        set value [get_property [sta::get_port_pin [dict get $ports $port]] $property]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
            error "output_spread.tcl: no $property at $port"
        }
        lappend values [format %.2f $value]
    }
    lappend lines "$port [join $values { }]"
}
if {![llength $lines]} {
    error "output_spread.tcl: no outputs"
}
set file $views/$::env(DESIGN_NAME)_$corner.outputs
set text "[join $lines \n]\n"
set old ""
if {[file exists $file]} {
    set stream [open $file]
    set old [read $stream]
    close $stream
}
if {$old ne $text} {
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
    puts "output_spread.tcl: wrote $file ([llength $lines] outputs)"
} else {
    puts "output_spread.tcl: $file unchanged ([llength $lines] outputs)"
}
