name,figure,value
kdet_part,bench_cycles,215525
kdet_part,bench_reload_cycles,928
kdet_part,bench_symbol_cycles,31904
kdet_part,bench_tone_interval_cycles,32
kdet_part,cell_area_um2,11309.9
kdet_part,core_area_um2,22691
kdet_part,die_area_um2,23407.3
kdet_part,excepted_endpoints,0
kdet_part,exceptions,2
kdet_part,hold_slack_ns,0.015447
kdet_part,period_ns,1
kdet_part,power_mw,43.1988
kdet_part,setup_slack_ns,0.014557
kdet_part,synth_cells,75096
kdet_part,timed_endpoints,33448
kdet_part,wire_length_um,330508
kdet_part_eco,bench_cycles,215525
kdet_part_eco,bench_reload_cycles,928
kdet_part_eco,bench_symbol_cycles,31904
kdet_part_eco,bench_tone_interval_cycles,32
kdet_part_eco,cell_area_um2,11311.6
kdet_part_eco,core_area_um2,22691
kdet_part_eco,die_area_um2,23407.3
kdet_part_eco,eco_cells_added_moved,12
kdet_part_eco,excepted_endpoints,0
kdet_part_eco,exceptions,2
kdet_part_eco,hold_slack_ns,0.016766
kdet_part_eco,period_ns,1
kdet_part_eco,power_mw,43.2014
kdet_part_eco,setup_slack_ns,0.015598
kdet_part_eco,synth_cells,75136
kdet_part_eco,timed_endpoints,33448
kdet_part_eco,wire_length_um,330613
kdet_top,bench_cycles,215525
kdet_top,bench_reload_cycles,928
kdet_top,bench_symbol_cycles,31904
kdet_top,bench_tone_interval_cycles,32
kdet_top,cell_area_um2,7654.31
kdet_top,core_area_um2,131675
kdet_top,die_area_um2,133292
kdet_top,eco_cells_added_moved,28
kdet_top,excepted_endpoints,44
kdet_top,exceptions,10
kdet_top,hold_slack_ns,0.010265
kdet_top,max_delays_ns,1
kdet_top,period_ns,1
kdet_top,power_mw,209.869
kdet_top,setup_slack_ns,0.011025
kdet_top,synth_cells,41996
kdet_top,timed_endpoints,45892
kdet_top,wire_length_um,457223
kdet_top_eco,bench_cycles,215525
kdet_top_eco,bench_reload_cycles,928
kdet_top_eco,bench_symbol_cycles,31904
kdet_top_eco,bench_tone_interval_cycles,32
kdet_top_eco,cell_area_um2,7654.31
kdet_top_eco,core_area_um2,131675
kdet_top_eco,die_area_um2,133292
kdet_top_eco,eco_cells_added_moved,28
kdet_top_eco,excepted_endpoints,44
kdet_top_eco,exceptions,10
kdet_top_eco,hold_slack_ns,0.010265
kdet_top_eco,max_delays_ns,1
kdet_top_eco,period_ns,1
kdet_top_eco,power_mw,209.879
kdet_top_eco,setup_slack_ns,0.011025
kdet_top_eco,synth_cells,41996
kdet_top_eco,timed_endpoints,45892
kdet_top_eco,wire_length_um,457223
