name,figure,value
srf_tile,bench_pair_latency_cycles,32
srf_tile,cell_area_um2,5830.61
srf_tile,core_area_um2,8722.25
srf_tile,die_area_um2,9547.83
srf_tile,excepted_endpoints,0
srf_tile,exceptions,1
srf_tile,hold_slack_ns,0.008789
srf_tile,period_ns,0.943
srf_tile,power_mw,24.8144
srf_tile,setup_slack_ns,0.028205
srf_tile,synth_cells,34218
srf_tile,timed_endpoints,32903
srf_tile,wire_length_um,142106
