name,figure,value
rgd_tile,bench_cube_latency_cycles,68
rgd_tile,bench_cycles,18369
rgd_tile,bench_measure_end_ns,11438
rgd_tile,bench_measure_start_ns,4858
rgd_tile,bench_round_interval_cycles,12
rgd_tile,cell_area_um2,3627.37
rgd_tile,core_area_um2,4893.98
rgd_tile,die_area_um2,5200.86
rgd_tile,excepted_endpoints,0
rgd_tile,exceptions,2
rgd_tile,hold_slack_ns,0.00496
rgd_tile,period_ns,0.714
rgd_tile,power_mw,6.97535
rgd_tile,setup_slack_ns,0.011346
rgd_tile,synth_cells,21854
rgd_tile,timed_endpoints,14305
rgd_tile,wire_length_um,157197
rgd_top,bench_cube_latency_cycles,68
rgd_top,bench_cycles,18873
rgd_top,bench_measure_end_ns,11618
rgd_top,bench_measure_start_ns,5038
rgd_top,bench_round_interval_cycles,12
rgd_top,cell_area_um2,11335.2
rgd_top,core_area_um2,117693
rgd_top,die_area_um2,119214
rgd_top,excepted_endpoints,338
rgd_top,exceptions,13
rgd_top,hold_slack_ns,0.00841
rgd_top,max_delays_ns,10.714
rgd_top,period_ns,0.714
rgd_top,power_mw,103.041
rgd_top,setup_slack_ns,0
rgd_top,synth_cells,45863
rgd_top,timed_endpoints,93638
rgd_top,wire_length_um,817253
rgd_top_eco2,bench_cube_latency_cycles,68
rgd_top_eco2,bench_cycles,18873
rgd_top_eco2,bench_measure_end_ns,11618
rgd_top_eco2,bench_measure_start_ns,5038
rgd_top_eco2,bench_round_interval_cycles,12
rgd_top_eco2,cell_area_um2,11218.6
rgd_top_eco2,core_area_um2,117693
rgd_top_eco2,die_area_um2,119214
rgd_top_eco2,excepted_endpoints,338
rgd_top_eco2,exceptions,13
rgd_top_eco2,hold_slack_ns,0.007459
rgd_top_eco2,max_delays_ns,10.714
rgd_top_eco2,period_ns,0.714
rgd_top_eco2,power_mw,103.341
rgd_top_eco2,setup_slack_ns,0
rgd_top_eco2,synth_cells,45885
rgd_top_eco2,timed_endpoints,93638
rgd_top_eco2,wire_length_um,821644
