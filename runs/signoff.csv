name,figure,value
fortore_hmm,bench_insert_step_cycles,2
fortore_hmm,bench_latency_cycles,8
fortore_hmm,bench_lookup_gbps,409.6
fortore_hmm,bench_stream_end_ns,19493.8
fortore_hmm,bench_stream_start_ns,14493.8
fortore_hmm,cell_area_um2,6431.02
fortore_hmm,core_area_um2,26537.9
fortore_hmm,die_area_um2,28005.3
fortore_hmm,excepted_endpoints,888
fortore_hmm,exceptions,18
fortore_hmm,hold_slack_ns,0.007344
fortore_hmm,latency_spread_cycles,0
fortore_hmm,max_delays_ns,15.25
fortore_hmm,period_ns,1.25
fortore_hmm,power_mw,57.8111
fortore_hmm,setup_slack_ns,0.128163
fortore_hmm,synth_cells,30743
fortore_hmm,timed_endpoints,26576
fortore_hmm,wire_length_um,550399
fortore_hmm_b0,bench_insert_step_cycles,2
fortore_hmm_b0,bench_latency_cycles,8
fortore_hmm_b0,bench_lookup_gbps,409.6
fortore_hmm_b0,bench_stream_end_ns,19493.8
fortore_hmm_b0,bench_stream_start_ns,14493.8
fortore_hmm_b0,cell_area_um2,6462.28
fortore_hmm_b0,core_area_um2,26537.9
fortore_hmm_b0,die_area_um2,28005.3
fortore_hmm_b0,eco_cells,292
fortore_hmm_b0,excepted_endpoints,892
fortore_hmm_b0,exceptions,18
fortore_hmm_b0,hold_slack_ns,0.007585
fortore_hmm_b0,latency_spread_cycles,0
fortore_hmm_b0,max_delays_ns,15.25
fortore_hmm_b0,period_ns,1.25
fortore_hmm_b0,power_mw,57.8242
fortore_hmm_b0,setup_slack_ns,0.058135
fortore_hmm_b0,synth_cells,30395
fortore_hmm_b0,timed_endpoints,26648
fortore_hmm_b0,wire_length_um,553931
fortore_hmm_c0,bench_insert_step_cycles,2
fortore_hmm_c0,bench_latency_cycles,8
fortore_hmm_c0,bench_lookup_gbps,409.6
fortore_hmm_c0,bench_stream_end_ns,19493.8
fortore_hmm_c0,bench_stream_start_ns,14493.8
fortore_hmm_c0,cell_area_um2,6437.78
fortore_hmm_c0,core_area_um2,22375.6
fortore_hmm_c0,die_area_um2,23724.7
fortore_hmm_c0,excepted_endpoints,892
fortore_hmm_c0,exceptions,18
fortore_hmm_c0,hold_slack_ns,-0.002912
fortore_hmm_c0,latency_spread_cycles,0
fortore_hmm_c0,max_delays_ns,15.25
fortore_hmm_c0,period_ns,1.25
fortore_hmm_c0,power_mw,58.0464
fortore_hmm_c0,setup_slack_ns,0.001095
fortore_hmm_c0,synth_cells,30395
fortore_hmm_c0,timed_endpoints,26584
fortore_hmm_c0,wire_length_um,559760
