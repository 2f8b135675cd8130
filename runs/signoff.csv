name,figure,value
dpr,bench_cycles,5883
dpr,bench_egress_gbps,563.3
dpr,bench_latency_cycles,8
dpr,bench_single_beat_misses,0
dpr,bench_table_access_max_cfg_cycles,8
dpr,bench_workload_end_ns,4819.8
dpr,bench_workload_start_ns,1179.8
dpr,cell_area_um2,12860.4
dpr,core_area_um2,32917.4
dpr,die_area_um2,34537.5
dpr,die_aspect,1.5
dpr,excepted_endpoints,618
dpr,exceptions,12
dpr,hold_slack_ns,0.002267
dpr,max_delays_ns,4.909
dpr,period_ns,0.909
dpr,power_mw,54.2037
dpr,setup_slack_ns,0.007045
dpr,synth_cells,70296
dpr,timed_endpoints,75173
dpr,wire_length_um,894986
dpr_eco,bench_cycles,5883
dpr_eco,bench_egress_gbps,563.3
dpr_eco,bench_latency_cycles,8
dpr_eco,bench_single_beat_misses,0
dpr_eco,bench_table_access_max_cfg_cycles,8
dpr_eco,bench_workload_end_ns,4819.8
dpr_eco,bench_workload_start_ns,1179.8
dpr_eco,cell_area_um2,12860.4
dpr_eco,core_area_um2,32917.4
dpr_eco,die_area_um2,34537.5
dpr_eco,die_aspect,1.5
dpr_eco,eco_changed_pct,0.148532
dpr_eco,eco_moved_pct,0
dpr_eco,excepted_endpoints,618
dpr_eco,exceptions,12
dpr_eco,hold_slack_ns,0.002387
dpr_eco,max_delays_ns,4.909
dpr_eco,period_ns,0.909
dpr_eco,power_mw,55.1307
dpr_eco,setup_slack_ns,0.005163
dpr_eco,synth_cells,70296
dpr_eco,timed_endpoints,75173
dpr_eco,wire_length_um,894986
