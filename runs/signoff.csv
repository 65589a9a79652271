name,figure,value
ec_slice,bench_cycles,25889
ec_slice,bench_data_latency_cycles,14
ec_slice,bench_ingest_bytes_per_cycle,98.83
ec_slice,bench_ingest_end_ns,11683.2
ec_slice,bench_ingest_start_ns,9123.2
ec_slice,bench_write_bytes_per_cycle,63.93
ec_slice,cell_area_um2,20453.5
ec_slice,core_area_um2,55465
ec_slice,die_area_um2,56969.2
ec_slice,excepted_endpoints,32
ec_slice,exceptions,6
ec_slice,hold_slack_ns,0.001562
ec_slice,max_delays_ns,10
ec_slice,period_ns,0.64
ec_slice,power_mw,170.825
ec_slice,setup_slack_ns,-0.011125
ec_slice,synth_cells,87982
ec_slice,timed_endpoints,144744
ec_slice,wire_length_um,1.60701e+06
