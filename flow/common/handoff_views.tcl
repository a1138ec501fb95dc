# Hand-off SDC of one mode, or the top's timing model of one corner

set corner $::env(KDET_VIEW_CORNER)
set views $::env(KDET_VIEWS)
set design $::env(DESIGN_NAME)
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] view_common.tcl]

kdet_read_corner $corner
# The port delays refer to the register nearest the mean clock arrival, which
# the SDC finds when it is read, so the extraction comes first.
read_spef $::env(KDET_VIEW_SPEF)
set ::clock_tree_built 1

# SDC of one mode
if {$::env(KDET_HANDOFF_WRITE) eq "sdc"} {
    set mode $::env(KDET_HANDOFF_MODE)
    set ::env(KDET_MODE) $mode
    read_sdc $::env(KDET_SDC)
    write_sdc -no_timestamp $views/${design}_$mode.sdc
}

# timing model, clock insertion and abstract of the top
if {$::env(KDET_HANDOFF_WRITE) eq "model"} {
    # The model is written in the flow's mode, which times func and leaves
    # scan_en and test_mode free, like the partition's views. The top's SDC
    # drives every input through a buffer, the clock pins too, and
    # write_timing_model would count that buffer into every arc. So the clock
    # pins are left out of set_driving_cell while the SDC is read.
    set ::env(KDET_MODE) flow
    rename set_driving_cell set_driving_cell_of_sdc
    proc set_driving_cell {args} {
        set clock_sources {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_sources [get_full_name $source]
            }
        }
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $clock_sources} {
                lappend ports $port
            }
        }
        if {[llength $ports]} {
            set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
        }
    }
    read_sdc $::env(KDET_SDC)
    rename set_driving_cell {}
    rename set_driving_cell_of_sdc set_driving_cell

    # Insertion at this corner from each clock pin to the top's registers,
    # and to each partition's clock pin, behind which the partition's own
    # views give the rest.
    set stream [open $views/${design}_$corner.latency w]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set pins {}
        foreach pin [all_registers -clock $name -clock_pins] {
            if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend pins $pin
            }
        }
        set summary [kdet_arrival_summary $pins]
        if {[llength $summary] == 0} {
            error "handoff_views.tcl: no $name arrival at any register"
        }
        puts $stream "$name registers [join $summary { }]"
        set partitions [get_cells -quiet -hierarchical -filter "ref_name == kdet_part"]
        if {[llength $partitions]} {
            foreach pin [get_pins -quiet -of_objects $partitions -filter "lib_pin_name == $name"] {
                puts $stream "$name [get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]]"
            }
        }
    }
    close $stream

    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }
}
