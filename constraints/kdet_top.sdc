# kdet_top constraints (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. The flow sets KDET_MODE=flow, which
# times func but leaves scan_en and test_mode free, so that shift paths get hold
# repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(KDET_MODE)]} {
    set mode $::env(KDET_MODE)
} else {
    error "kdet_top.sdc: no mode, set SIGNOFF_MODE or KDET_MODE"
}
if {$mode ni {func shift flow}} {
    error "kdet_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clk_core
set core_period [expr {$shift ? 10000 : 1000}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_smp, 491.52 MHz, asynchronous to clk_core
set smp_period [expr {$shift ? 10000 : 2034.5}]
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 60 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# test controls
if {$mode eq "func"} {
    # Scan is off in functional use, and the reset synchronizers are in the path.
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
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# A partition's timing model reads the hold of a path across its edge 25 to
# 35 ps better than flat timing of the same layout (clock pin to output pin
# 238 ps in the model against 212 ps flat at FF, kdet_top 12 on kdet_part 08).
# The flow therefore repairs hold against the models' early arcs shortened
# to 85%, about the flat figure. Sign-off's modes keep the 5% derate.
if {$mode eq "flow"} {
    set_timing_derate -early 0.85 -cell_delay [get_lib_cells */kdet_part]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set smp [at_mean_arrival clk_smp]

# Scan ports get a fifth of their clock's period in every mode, the shift
# budget of 2 ns at 10 ns.
set core_scan [expr {$core_period / 5}]
set smp_scan [expr {$smp_period / 5}]

# samples, clk_smp
set sample_budget [expr {$shift ? 2000 : 900}]
set_input_delay {*}$smp -max $sample_budget [get_ports {s_smp_tdata[*] s_smp_tuser[*] s_smp_tlast s_smp_tvalid}]
set_input_delay {*}$smp -min 0 [get_ports {s_smp_tdata[*] s_smp_tuser[*] s_smp_tlast s_smp_tvalid}]
set_output_delay {*}$smp -max $sample_budget [get_ports s_smp_tready]
set_output_delay {*}$smp -min 0 [get_ports s_smp_tready]

# sample-domain scan chain
set_input_delay {*}$smp -max $smp_scan [get_ports {scan_in[23]}]
set_input_delay {*}$smp -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$smp -max $smp_scan [get_ports {scan_out[23]}]
set_output_delay {*}$smp -min 0 [get_ports {scan_out[23]}]

# channel estimates, clk_core
set chest_budget [expr {$shift ? 2000 : 400}]
set_input_delay {*}$core -max $chest_budget [get_ports {s_chest_tdata[*] s_chest_tlast s_chest_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {s_chest_tdata[*] s_chest_tlast s_chest_tvalid}]
set_output_delay {*}$core -max $chest_budget [get_ports s_chest_tready]
set_output_delay {*}$core -min 0 [get_ports s_chest_tready]

# LLRs, clk_core
set llr_budget [expr {$shift ? 2000 : 450}]
set_output_delay {*}$core -max $llr_budget [get_ports {m_llr_tdata[*] m_llr_tuser[*] m_llr_tlast m_llr_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_llr_tdata[*] m_llr_tuser[*] m_llr_tlast m_llr_tvalid}]
set_input_delay {*}$core -max $llr_budget [get_ports m_llr_tready]
set_input_delay {*}$core -min 0 [get_ports m_llr_tready]

# core-domain scan chains: 0 to 15 through the partitions, 16 to 22 the top's
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set_input_delay {*}$core -max $core_scan $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# resets and test controls
# In func the resets are asynchronous and reach only the synchronizers, which
# bound them below. The zero input delay only gives those paths a start. In
# shift the tester drives them with the shift clock around the synchronizers,
# so they are ordinary inputs of their own domain.
set reset_budget [expr {$shift ? 2000 : 0}]
set_input_delay {*}$core -max $reset_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$smp -max $reset_budget [get_ports rst_smp_n]
set_input_delay {*}$smp -min 0 [get_ports rst_smp_n]
if {$mode eq "flow"} {
    # The LLR merge's write grant drives the 128-bit data select and the
    # address select together; at 56 loads its net took 184 ps of wire at SS
    # (kdet_top 10). The flow keeps every net to 32 loads.
    set_max_fanout 32 [current_design]
    set_input_delay {*}$core -max 0 [get_ports {test_mode scan_en}]
    set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
    # The test controls and the synchronizer bypass of the resets change only
    # between patterns, with the shift clock at 10 core periods.
    set_multicycle_path -setup 10 -from [get_ports {rst_core_n test_mode scan_en}] -to [get_clocks clk_core]
    # Hold stays at the launch edge.
    set_multicycle_path -hold 9 -from [get_ports {rst_core_n test_mode scan_en}] -to [get_clocks clk_core]
    # The same in the sample domain, where four periods fit in one of the shift clock.
    set_multicycle_path -setup 4 -from [get_ports rst_smp_n] -to [get_clocks clk_smp]
    # Hold stays at the launch edge.
    set_multicycle_path -hold 3 -from [get_ports rst_smp_n] -to [get_clocks clk_smp]
    # The test controls are timed from the core clock, so in the sample domain
    # they would meet an unrelated clock. They get the shift port budget there.
    set_max_delay 2000 -from [get_ports {test_mode scan_en}] -to [get_clocks clk_smp]
    # They are static between patterns, so there is no hold relation to clk_smp.
    set_false_path -hold -from [get_ports {test_mode scan_en}] -to [get_clocks clk_smp]
}

# synchronizers
# Every crossing ends on the first stage of a kdet_sync register. The paths
# into each are found from those stages: the reset pins, the Gray pointers
# and the reset handshake of the other domain.
proc first_stages {clock} {
    set stages {}
    set registered [get_pins -quiet [all_registers -clock $clock -data_pins]]
    foreach pin [get_pins -quiet -hierarchical */stage1*/D] {
        if {[lsearch -exact $registered $pin] >= 0} {
            lappend stages $pin
        }
    }
    if {![llength $stages]} {
        error "kdet_top.sdc: no synchronizer on $clock"
    }
    return $stages
}

proc sources_into {stages clock} {
    set sources {}
    set launching [get_cells -quiet [all_registers -clock $clock]]
    foreach start [get_fanin -to $stages -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $start]
        if {$cell ne "" && [lsearch -exact $launching $cell] >= 0} {
            lappend sources $cell
        }
    }
    if {![llength $sources]} {
        error "kdet_top.sdc: no register of $clock feeds a synchronizer of the other clock"
    }
    return $sources
}

set core_stages [first_stages clk_core]
set smp_stages [first_stages clk_smp]
set smp_to_core [sources_into $core_stages clk_smp]
set core_to_smp [sources_into $smp_stages clk_core]

# Gray pointers and the reset handshake are bounded to one core period, so that
# no bit of a pointer overtakes another by a whole synchronizer cycle.
set_max_delay 1000 -ignore_clock_latency -from $smp_to_core -to $core_stages
# Metastability is resolved by the second stage, so there is no hold relation.
set_false_path -hold -from $smp_to_core -to $core_stages
set_max_delay 1000 -ignore_clock_latency -from $core_to_smp -to $smp_stages
# Metastability is resolved by the second stage, so there is no hold relation.
set_false_path -hold -from $core_to_smp -to $smp_stages

if {!$shift} {
    # An asynchronous reset reaches its synchronizer within one core period.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_stages
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_smp_n] -to $smp_stages
}
if {$mode eq "func"} {
    # The reset is asynchronous, so there is no hold relation. The flow keeps
    # the hold that shift mode times from the same ports, so it repairs it.
    set_false_path -hold -from [get_ports rst_core_n] -to $core_stages
    set_false_path -hold -from [get_ports rst_smp_n] -to $smp_stages
}
