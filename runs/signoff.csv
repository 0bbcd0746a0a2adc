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
srp,cell_area_um2,757976
srp,core_area_um2,4.14911e+06
srp,die_area_um2,4.24047e+06
srp,excepted_endpoints,13586
srp,exceptions,14
srp,hold_slack_ns,0.036904
srp,max_delays_ns,48.333
srp,period_ns,8.333
srp,power_mw,102.345
srp,setup_slack_ns,0.430906
srp,synth_cells,38237
srp,timed_endpoints,45515
srp,wire_length_um,2.71048e+06
srp_align,bench_four_pick_latency_cycles,4422
srp_align,bench_full_load_end_ns,144224
srp_align,bench_full_load_start_ns,126248
srp_align,bench_idle_end_ns,201526
srp_align,bench_idle_start_ns,183194
srp_align,bench_ingest_only_end_ns,45966.2
srp_align,bench_ingest_only_start_ns,11838.4
srp_align,bench_latency_cycles,2638
srp_align,bench_picks_per_slice,12.75
srp_align,bench_scored_picks_per_slice,27.5
srp_align,bench_search_only_end_ns,182360
srp_align,bench_search_only_start_ns,164376
srp_align,bench_slice_cycles,4576
srp_align,cell_area_um2,757976
srp_align,core_area_um2,4.14911e+06
srp_align,die_area_um2,4.24047e+06
srp_align,excepted_endpoints,13604
srp_align,exceptions,14
srp_align,hold_slack_ns,0.037138
srp_align,max_delays_ns,48.333
srp_align,period_ns,8.333
srp_align,power_mw,102.359
srp_align,setup_slack_ns,0.430958
srp_align,synth_cells,38427
srp_align,timed_endpoints,45542
srp_align,wire_length_um,2.71424e+06
