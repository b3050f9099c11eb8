name,figure,value
dei_tile,bench_load_from_ns,6793.57
dei_tile,bench_load_to_ns,17794.4
dei_tile,bench_tile_cycles,4956
dei_tile,cell_area_um2,4977.35
dei_tile,core_area_um2,6689.16
dei_tile,die_area_um2,7054.82
dei_tile,excepted_endpoints,0
dei_tile,exceptions,4
dei_tile,hold_slack_ns,0.005188
dei_tile,period_ns,0.74
dei_tile,power_mw,9.45626
dei_tile,setup_slack_ns,0.023573
dei_tile,synth_cells,24294
dei_tile,timed_endpoints,29480
dei_tile,wire_length_um,148860
dei_top,bench_idle_from_ns,2584.08
dei_top,bench_idle_to_ns,6284.08
dei_top,bench_load_from_ns,6793.57
dei_top,bench_load_to_ns,17794.4
dei_top,bench_tile_cycles,4956
dei_top,cell_area_um2,15109.1
dei_top,core_area_um2,150443
dei_top,die_area_um2,152226
dei_top,excepted_endpoints,8
dei_top,exceptions,12
dei_top,hold_slack_ns,0.005019
dei_top,max_delays_ns,2.22
dei_top,period_ns,0.74
dei_top,power_mw,362.469
dei_top,setup_slack_ns,0.009767
dei_top,synth_cells,52284
dei_top,timed_endpoints,85703
dei_top,wire_length_um,1.5265e+06
dei_top_bypass,bench_idle_from_ns,2584.08
dei_top_bypass,bench_idle_to_ns,6284.08
dei_top_bypass,bench_load_from_ns,6793.57
dei_top_bypass,bench_load_to_ns,17794.4
dei_top_bypass,bench_tile_cycles,4956
dei_top_bypass,cell_area_um2,15109.1
dei_top_bypass,core_area_um2,150443
dei_top_bypass,die_area_um2,152226
dei_top_bypass,excepted_endpoints,8
dei_top_bypass,exceptions,12
dei_top_bypass,hold_slack_ns,0.005019
dei_top_bypass,max_delays_ns,2.22
dei_top_bypass,period_ns,0.74
dei_top_bypass,power_mw,362.477
dei_top_bypass,setup_slack_ns,0.009746
dei_top_bypass,synth_cells,52104
dei_top_bypass,timed_endpoints,85709
dei_top_bypass,wire_length_um,1.52844e+06
