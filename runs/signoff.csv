name,figure,value
dpr,bench_cycles,5883
dpr,bench_egress_gbps,563.3
dpr,bench_latency_cycles,8
dpr,bench_single_beat_misses,0
dpr,bench_table_access_max_cfg_cycles,8
dpr,bench_workload_end_ns,4819.8
dpr,bench_workload_start_ns,1179.8
dpr,hold_slack_ns,-0.069714
dpr,period_ns,0.909
dpr,power_mw,56.4895
dpr,setup_slack_ns,0.00566
dpr,synth_cells,70296
dpr,wire_length_um,954591
