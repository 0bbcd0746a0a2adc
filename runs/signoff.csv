name,figure,value
srp,bench_four_pick_latency_cycles,4422
srp,bench_full_load_end_ns,144224
srp,bench_full_load_start_ns,126248
srp,bench_idle_end_ns,201526
srp,bench_idle_start_ns,183194
srp,bench_ingest_only_end_ns,45966.2
srp,bench_ingest_only_start_ns,11838.4
srp,bench_latency_cycles,2638
srp,bench_picks_per_slice,12.75
srp,bench_scored_picks_per_slice,27.5
srp,bench_search_only_end_ns,182360
srp,bench_search_only_start_ns,164376
srp,bench_slice_cycles,4576
srp,cell_area_um2,773495
srp,core_area_um2,4.14911e+06
srp,die_area_um2,4.24047e+06
srp,excepted_endpoints,13538
srp,exceptions,14
srp,hold_slack_ns,0.051222
srp,max_delays_ns,48.333
srp,period_ns,8.333
srp,power_mw,107.789
srp,setup_slack_ns,0.035993
srp,synth_cells,38272
srp,timed_endpoints,45411
srp,wire_length_um,2.70077e+06
srp_limit,bench_four_pick_latency_cycles,4422
srp_limit,bench_full_load_end_ns,144224
srp_limit,bench_full_load_start_ns,126248
srp_limit,bench_idle_end_ns,201526
srp_limit,bench_idle_start_ns,183194
srp_limit,bench_ingest_only_end_ns,45966.2
srp_limit,bench_ingest_only_start_ns,11838.4
srp_limit,bench_latency_cycles,2638
srp_limit,bench_picks_per_slice,12.75
srp_limit,bench_scored_picks_per_slice,27.5
srp_limit,bench_search_only_end_ns,182360
srp_limit,bench_search_only_start_ns,164376
srp_limit,bench_slice_cycles,4576
srp_limit,cell_area_um2,774284
srp_limit,core_area_um2,4.14911e+06
srp_limit,die_area_um2,4.24047e+06
srp_limit,excepted_endpoints,13574
srp_limit,exceptions,14
srp_limit,hold_slack_ns,0.051222
srp_limit,max_delays_ns,48.333
srp_limit,period_ns,8.333
srp_limit,power_mw,107.809
srp_limit,setup_slack_ns,0.035964
srp_limit,synth_cells,38237
srp_limit,timed_endpoints,45479
srp_limit,wire_length_um,2.70492e+06
