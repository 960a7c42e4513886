name,figure,value
srf_tile,bench_pair_latency_cycles,32
srf_tile,cell_area_um2,5830.61
srf_tile,core_area_um2,8722.25
srf_tile,die_area_um2,9547.83
srf_tile,excepted_endpoints,0
srf_tile,exceptions,1
srf_tile,hold_slack_ns,0.008444
srf_tile,period_ns,0.943
srf_tile,power_mw,24.2679
srf_tile,setup_slack_ns,0.005065
srf_tile,synth_cells,34218
srf_tile,timed_endpoints,32903
srf_tile,wire_length_um,142106
srf_top,bench_pairs_per_cycle,8
srf_top,bench_steady_from_ns,1472
srf_top,bench_steady_to_ns,4870.6
srf_top,cell_area_um2,7268.42
srf_top,core_area_um2,128827
srf_top,die_area_um2,132139
srf_top,excepted_endpoints,1648
srf_top,exceptions,14
srf_top,hold_slack_ns,0.009864
srf_top,max_delays_ns,0.943
srf_top,period_ns,0.943
srf_top,power_mw,232.913
srf_top,setup_slack_ns,0.005087
srf_top,synth_cells,24737
srf_top,timed_endpoints,45864
srf_top,wire_length_um,613058
