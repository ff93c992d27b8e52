name,figure,value
laholm_tess,bench_read_latency_cycles,5
laholm_tess,bench_vertices_per_lane_cycle,1
laholm_tess,cell_area_um2,10800.9
laholm_tess,core_area_um2,30058.3
laholm_tess,die_area_um2,30857.4
laholm_tess,excepted_endpoints,264
laholm_tess,exceptions,15
laholm_tess,hold_slack_ns,0.002015
laholm_tess,max_delays_ns,0.889
laholm_tess,period_ns,0.889
laholm_tess,power_mw,101.584
laholm_tess,setup_slack_ns,0.011298
laholm_tess,synth_cells,64537
laholm_tess,timed_endpoints,44350
laholm_tess,wire_length_um,860033
