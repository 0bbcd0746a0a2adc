name,figure,value
srp,bench_full_load_end_ns,144224
srp,bench_full_load_start_ns,126248
srp,bench_idle_end_ns,201526
srp,bench_idle_start_ns,183194
srp,bench_ingest_only_end_ns,45966.2
srp,bench_ingest_only_start_ns,11838.4
srp,bench_latency_cycles,2638
srp,bench_search_only_end_ns,182360
srp,bench_search_only_start_ns,164376
srp,bench_slice_cycles,4576
srp,cell_area_um2,804216
srp,core_area_um2,4.14602e+06
srp,die_area_um2,4.23734e+06
srp,excepted_endpoints,13996
srp,exceptions,14
srp,hold_slack_ns,-0.019157
srp,max_delays_ns,48.333
srp,period_ns,8.333
srp,power_mw,114.909
srp,setup_slack_ns,-0.094519
srp,synth_cells,39854
srp,timed_endpoints,47667
srp,wire_length_um,2.63978e+06
