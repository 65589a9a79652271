name,figure,value
ec_slice,bench_cycles,101939
ec_slice,bench_data_latency_cycles,14
ec_slice,bench_ingest_bytes_per_cycle,100.05
ec_slice,bench_ingest_end_ns,43376.6
ec_slice,bench_ingest_random_bytes_per_cycle,100.05
ec_slice,bench_ingest_start_ns,33136.6
ec_slice,bench_ingest_turn_bytes_per_cycle,100.86
ec_slice,bench_write_bytes_per_cycle,63.87
ec_slice,bench_write_random_bytes_per_cycle,63.87
ec_slice,bench_write_turn_bytes_per_cycle,63.87
ec_slice,cell_area_um2,20760
ec_slice,core_area_um2,55465
ec_slice,die_area_um2,56969.2
ec_slice,excepted_endpoints,32
ec_slice,exceptions,6
ec_slice,hold_slack_ns,1.7e-05
ec_slice,max_delays_ns,10
ec_slice,period_ns,0.64
ec_slice,power_mw,183.845
ec_slice,setup_slack_ns,-0.001512
ec_slice,synth_cells,89900
ec_slice,timed_endpoints,148444
ec_slice,wire_length_um,1.60569e+06
ec_top,bench_cycles,101939
ec_top,bench_data_latency_cycles,14
ec_top,bench_ingest_bytes_per_cycle,100.05
ec_top,bench_ingest_end_ns,43376.6
ec_top,bench_ingest_random_bytes_per_cycle,100.05
ec_top,bench_ingest_start_ns,33136.6
ec_top,bench_ingest_turn_bytes_per_cycle,100.86
ec_top,bench_write_bytes_per_cycle,63.87
ec_top,bench_write_random_bytes_per_cycle,63.87
ec_top,bench_write_turn_bytes_per_cycle,63.87
ec_top,cell_area_um2,17651
ec_top,core_area_um2,71269.8
ec_top,die_area_um2,303206
ec_top,excepted_endpoints,270
ec_top,exceptions,21
ec_top,hold_slack_ns,-0.00264
ec_top,max_delays_ns,10.64
ec_top,period_ns,6.4
ec_top,power_mw,872.55
ec_top,setup_slack_ns,-0.014179
ec_top,synth_cells,64234
ec_top,timed_endpoints,141967
ec_top,wire_length_um,1.90866e+06
