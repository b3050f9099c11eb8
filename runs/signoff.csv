name,figure,value
dei_tile,bench_load_from_ns,6793.57
dei_tile,bench_load_to_ns,17794.4
dei_tile,bench_tile_cycles,4956
dei_tile,cell_area_um2,4903.92
dei_tile,core_area_um2,6689.16
dei_tile,die_area_um2,7054.82
dei_tile,excepted_endpoints,0
dei_tile,exceptions,4
dei_tile,hold_slack_ns,0.002207
dei_tile,period_ns,0.74
dei_tile,power_mw,9.61528
dei_tile,setup_slack_ns,0.02837
dei_tile,synth_cells,24294
dei_tile,timed_endpoints,29390
dei_tile,wire_length_um,146653
dei_top,bench_idle_from_ns,2584.08
dei_top,bench_idle_to_ns,6284.08
dei_top,bench_load_from_ns,6793.57
dei_top,bench_load_to_ns,17794.4
dei_top,bench_tile_cycles,4956
dei_top,cell_area_um2,14676.1
dei_top,core_area_um2,150443
dei_top,die_area_um2,152226
dei_top,excepted_endpoints,8
dei_top,exceptions,12
dei_top,hold_slack_ns,0.005444
dei_top,max_delays_ns,2.22
dei_top,period_ns,0.74
dei_top,power_mw,362.227
dei_top,setup_slack_ns,0.033313
dei_top,synth_cells,52021
dei_top,timed_endpoints,85445
dei_top,wire_length_um,1.47934e+06
