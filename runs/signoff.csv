name,figure,value
srf_tile,bench_pair_latency_cycles,32
srf_tile,cell_area_um2,5871.83
srf_tile,core_area_um2,8722.25
srf_tile,die_area_um2,9547.83
srf_tile,excepted_endpoints,0
srf_tile,exceptions,0
srf_tile,hold_slack_ns,0.01001
srf_tile,period_ns,0.943
srf_tile,power_mw,17.7384
srf_tile,setup_slack_ns,0.004965
srf_tile,synth_cells,33764
srf_tile,timed_endpoints,39514
srf_tile,wire_length_um,141946
srf_top,bench_pairs_per_cycle,8
srf_top,bench_steady_from_ns,1472
srf_top,bench_steady_to_ns,4870.6
srf_top,cell_area_um2,6371.91
srf_top,core_area_um2,128827
srf_top,die_area_um2,132139
srf_top,excepted_endpoints,1648
srf_top,exceptions,14
srf_top,hold_slack_ns,0.010175
srf_top,max_delays_ns,0.943
srf_top,period_ns,0.943
srf_top,power_mw,179.908
srf_top,setup_slack_ns,0.008062
srf_top,synth_cells,24620
srf_top,timed_endpoints,45908
srf_top,wire_length_um,607921
srf_top_eco,bench_pairs_per_cycle,8
srf_top_eco,bench_steady_from_ns,1472
srf_top_eco,bench_steady_to_ns,4870.6
srf_top_eco,cell_area_um2,6371.91
srf_top_eco,core_area_um2,128827
srf_top_eco,die_area_um2,132139
srf_top_eco,excepted_endpoints,1648
srf_top_eco,exceptions,14
srf_top_eco,hold_slack_ns,0.010076
srf_top_eco,max_delays_ns,0.943
srf_top_eco,period_ns,0.943
srf_top_eco,power_mw,179.908
srf_top_eco,setup_slack_ns,0.008062
srf_top_eco,synth_cells,24804
srf_top_eco,timed_endpoints,45908
srf_top_eco,wire_length_um,608336
