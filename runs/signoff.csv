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
laholm_tess_eco1,bench_read_latency_cycles,5
laholm_tess_eco1,bench_vertices_per_lane_cycle,1
laholm_tess_eco1,cell_area_um2,10945.2
laholm_tess_eco1,core_area_um2,30058.3
laholm_tess_eco1,die_area_um2,30857.4
laholm_tess_eco1,excepted_endpoints,264
laholm_tess_eco1,exceptions,15
laholm_tess_eco1,hold_slack_ns,0.013288
laholm_tess_eco1,max_delays_ns,0.889
laholm_tess_eco1,period_ns,0.889
laholm_tess_eco1,power_mw,101.888
laholm_tess_eco1,setup_slack_ns,0.011298
laholm_tess_eco1,synth_cells,64444
laholm_tess_eco1,timed_endpoints,44354
laholm_tess_eco1,wire_length_um,863613
laholm_tess_eco2,bench_read_latency_cycles,5
laholm_tess_eco2,bench_vertices_per_lane_cycle,1
laholm_tess_eco2,cell_area_um2,11107.7
laholm_tess_eco2,core_area_um2,30058.3
laholm_tess_eco2,die_area_um2,30857.4
laholm_tess_eco2,excepted_endpoints,264
laholm_tess_eco2,exceptions,15
laholm_tess_eco2,hold_slack_ns,0.013258
laholm_tess_eco2,max_delays_ns,0.889
laholm_tess_eco2,period_ns,0.889
laholm_tess_eco2,power_mw,101.899
laholm_tess_eco2,setup_slack_ns,0.011196
laholm_tess_eco2,synth_cells,64444
laholm_tess_eco2,timed_endpoints,44354
laholm_tess_eco2,wire_length_um,865373
laholm_tess_eco3,bench_read_latency_cycles,5
laholm_tess_eco3,bench_vertices_per_lane_cycle,1
laholm_tess_eco3,cell_area_um2,11107.7
laholm_tess_eco3,core_area_um2,30058.3
laholm_tess_eco3,die_area_um2,30857.4
laholm_tess_eco3,excepted_endpoints,264
laholm_tess_eco3,exceptions,15
laholm_tess_eco3,hold_slack_ns,0.013258
laholm_tess_eco3,max_delays_ns,0.889
laholm_tess_eco3,period_ns,0.889
laholm_tess_eco3,power_mw,101.901
laholm_tess_eco3,setup_slack_ns,0.011196
laholm_tess_eco3,synth_cells,63700
laholm_tess_eco3,timed_endpoints,44358
laholm_tess_eco3,wire_length_um,865720
