# kdet_part constraints (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. The flow sets KDET_MODE=flow, which
# times func but leaves scan_en and test_mode free, so that shift paths get hold
# repair too. The timing views are written with KDET_MODE=views.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(KDET_MODE)]} {
    set mode $::env(KDET_MODE)
} else {
    error "kdet_part.sdc: no mode, set SIGNOFF_MODE or KDET_MODE"
}
if {$mode ni {func shift flow views}} {
    error "kdet_part.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clk_core
set core_period [expr {$shift ? 10000 : 1000}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test controls
if {$mode eq "func"} {
    # Scan is off in functional use.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$shift} {
    # Shift mode holds scan enable and test mode on for the whole pattern.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's SRAM views are typical only, so their cells get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port environment
# The timing views are written with no driving cell on the clock pin, since
# write_timing_model would count it into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {$mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
}
set_load 5 [all_outputs]

# Every partition pin is registered on both sides, and the wire between the
# two registers is shared about equally with the top, so each side gets half
# of the core period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set boundary [expr {$shift ? 2000 : 500}]

# samples from the dispatcher
set_input_delay {*}$core -max $boundary [get_ports {smp_valid smp_first smp_data[*] smp_tag[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_first smp_data[*] smp_tag[*]}]
set_output_delay {*}$core -max $boundary [get_ports smp_credit]
set_output_delay {*}$core -min 0 [get_ports smp_credit]

# table writes
set_input_delay {*}$core -max $boundary [get_ports {tw_valid tw_target[*] tw_addr[*] tw_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {tw_valid tw_target[*] tw_addr[*] tw_data[*]}]

# LLR records
set_output_delay {*}$core -max $boundary [get_ports {llr_valid llr_data[*] llr_tag[*] llr_sat llr_last}]
set_output_delay {*}$core -min 0 [get_ports {llr_valid llr_data[*] llr_tag[*] llr_sat llr_last}]
set_input_delay {*}$core -max $boundary [get_ports llr_ready]
set_input_delay {*}$core -min 0 [get_ports llr_ready]

# slot release
set_output_delay {*}$core -max $boundary [get_ports {slot_release_valid slot_release_slot[*]}]
set_output_delay {*}$core -min 0 [get_ports {slot_release_valid slot_release_slot[*]}]

# reset from the top's reset tree, and its acknowledge
set_input_delay {*}$core -max $boundary [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_output_delay {*}$core -max $boundary [get_ports reset_done]
set_output_delay {*}$core -min 0 [get_ports reset_done]

# scan chains
set_input_delay {*}$core -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# test controls in the flow
if {$mode in {flow views}} {
    set_input_delay {*}$core -max $boundary [get_ports {test_mode scan_en}]
    set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
    # scan_en and test_mode change only between patterns, with the shift
    # clock at 10 periods of the core clock, and are constant in func.
    set_multicycle_path -setup 10 -from [get_ports {test_mode scan_en}]
    set_multicycle_path -hold 9 -from [get_ports {test_mode scan_en}]
}
