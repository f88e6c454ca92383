name,figure,value
pcv_top-base,bench_lanes,4
pcv_top-base,bench_pulse_cycles,4426
pcv_top-base,cell_area_um2,952931
pcv_top-base,core_area_um2,6.48713e+06
pcv_top-base,die_area_um2,6.59621e+06
pcv_top-base,excepted_endpoints,6074
pcv_top-base,exceptions,16
pcv_top-base,hold_slack_ns,0.113558
pcv_top-base,max_delays_ns,59.43
pcv_top-base,period_ns,9.43
pcv_top-base,power_mw,331.699
pcv_top-base,pulse_cycles_x_lanes,17704
pcv_top-base,setup_slack_ns,0.262139
pcv_top-base,synth_cells,70427
pcv_top-base,timed_endpoints,53616
pcv_top-base,wire_length_um,7.01741e+06
pcv_top-eco,bench_lanes,4
pcv_top-eco,bench_pulse_cycles,4426
pcv_top-eco,cell_area_um2,954592
pcv_top-eco,core_area_um2,6.48713e+06
pcv_top-eco,die_area_um2,6.59621e+06
pcv_top-eco,eco_cells,202
pcv_top-eco,excepted_endpoints,6074
pcv_top-eco,exceptions,16
pcv_top-eco,hold_slack_ns,0.113558
pcv_top-eco,max_delays_ns,59.43
pcv_top-eco,period_ns,9.43
pcv_top-eco,power_mw,331.895
pcv_top-eco,pulse_cycles_x_lanes,17704
pcv_top-eco,setup_slack_ns,0.179839
pcv_top-eco,synth_cells,70759
pcv_top-eco,timed_endpoints,53616
pcv_top-eco,wire_length_um,7.03454e+06
