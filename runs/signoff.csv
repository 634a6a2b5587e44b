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
