name,figure,value
pcv_top-base,bench_lanes,4
pcv_top-base,bench_pulse_cycles,4591
pcv_top-base,cell_area_um2,954149
pcv_top-base,core_area_um2,6.48713e+06
pcv_top-base,die_area_um2,6.59621e+06
pcv_top-base,excepted_endpoints,6060
pcv_top-base,exceptions,16
pcv_top-base,hold_slack_ns,0.086129
pcv_top-base,max_delays_ns,59.43
pcv_top-base,period_ns,9.43
pcv_top-base,power_mw,337.956
pcv_top-base,pulse_cycles_x_lanes,18364
pcv_top-base,setup_slack_ns,0.220806
pcv_top-base,synth_cells,69990
pcv_top-base,timed_endpoints,53600
pcv_top-base,wire_length_um,7.24668e+06
pcv_top-eco,bench_lanes,4
pcv_top-eco,bench_pulse_cycles,4591
pcv_top-eco,cell_area_um2,955892
pcv_top-eco,core_area_um2,6.48713e+06
pcv_top-eco,die_area_um2,6.59621e+06
pcv_top-eco,eco_cells,215
pcv_top-eco,excepted_endpoints,6060
pcv_top-eco,exceptions,16
pcv_top-eco,hold_slack_ns,0.086607
pcv_top-eco,max_delays_ns,59.43
pcv_top-eco,period_ns,9.43
pcv_top-eco,power_mw,338.166
pcv_top-eco,pulse_cycles_x_lanes,18364
pcv_top-eco,setup_slack_ns,0.220805
pcv_top-eco,synth_cells,70932
pcv_top-eco,timed_endpoints,53600
pcv_top-eco,wire_length_um,7.26587e+06
