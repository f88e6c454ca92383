name,figure,value
pcv_top-base,bench_lanes,2
pcv_top-base,bench_pulse_cycles,8122
pcv_top-base,cell_area_um2,765495
pcv_top-base,core_area_um2,6.8838e+06
pcv_top-base,die_area_um2,6.99646e+06
pcv_top-base,excepted_endpoints,5156
pcv_top-base,exceptions,16
pcv_top-base,hold_slack_ns,0.111207
pcv_top-base,max_delays_ns,59.43
pcv_top-base,period_ns,9.43
pcv_top-base,power_mw,337.352
pcv_top-base,pulse_cycles_x_lanes,16244
pcv_top-base,setup_slack_ns,0.063786
pcv_top-base,synth_cells,56109
pcv_top-base,timed_endpoints,43659
pcv_top-base,wire_length_um,6.81068e+06
