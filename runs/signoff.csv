name,figure,value
tcr,bench_clocks_per_quad,2
tcr,bench_lanes,2
tcr,bench_span_clocks_per_quad,4
tcr,cell_area_um2,8886.54
tcr,core_area_um2,31782.5
tcr,die_area_um2,32578.7
tcr,excepted_endpoints,142
tcr,exceptions,12
tcr,hold_slack_ns,0.006441
tcr,max_delays_ns,6.409
tcr,period_ns,0.909
tcr,power_mw,49.4653
tcr,quad_clocks_times_lanes,4
tcr,setup_slack_ns,0.035078
tcr,span_clocks_times_lanes,8
tcr,synth_cells,46761
tcr,timed_endpoints,51176
tcr,wire_length_um,365176
tcr_eco,bench_clocks_per_quad,2
tcr_eco,bench_lanes,2
tcr_eco,bench_span_clocks_per_quad,4
tcr_eco,cell_area_um2,8886.54
tcr_eco,core_area_um2,31782.5
tcr_eco,die_area_um2,32578.7
tcr_eco,excepted_endpoints,142
tcr_eco,exceptions,12
tcr_eco,hold_slack_ns,0.006428
tcr_eco,max_delays_ns,6.409
tcr_eco,period_ns,0.909
tcr_eco,power_mw,49.4646
tcr_eco,quad_clocks_times_lanes,4
tcr_eco,setup_slack_ns,0.035078
tcr_eco,span_clocks_times_lanes,8
tcr_eco,synth_cells,46697
tcr_eco,timed_endpoints,51176
tcr_eco,wire_length_um,364989
