name,figure,value
rgd_tile,bench_cube_latency_cycles,68
rgd_tile,bench_cycles,18369
rgd_tile,bench_measure_end_ns,11438
rgd_tile,bench_measure_start_ns,4858
rgd_tile,bench_round_interval_cycles,12
rgd_tile,cell_area_um2,3547.96
rgd_tile,core_area_um2,4893.98
rgd_tile,die_area_um2,5200.86
rgd_tile,excepted_endpoints,0
rgd_tile,exceptions,2
rgd_tile,hold_slack_ns,0.005909
rgd_tile,period_ns,0.714
rgd_tile,power_mw,6.96384
rgd_tile,setup_slack_ns,0.009891
rgd_tile,synth_cells,21854
rgd_tile,timed_endpoints,14305
rgd_tile,wire_length_um,158983
