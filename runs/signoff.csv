name,figure,value
montbard_ft,bench_bist_cycles,5410
montbard_ft,bench_chain_step_cycles,2
montbard_ft,bench_cycles,5543
montbard_ft,bench_hit_latency_cycles,7
montbard_ft,bench_lookup_rate_permille,1000
montbard_ft,bench_throughput_permille,941
montbard_ft,bench_workload_end_ns,4122
montbard_ft,bench_workload_start_ns,495
montbard_ft,cell_area_um2,9717.98
montbard_ft,core_area_um2,40864.8
montbard_ft,die_area_um2,42578.3
montbard_ft,excepted_endpoints,6480
montbard_ft,exceptions,21
montbard_ft,hold_slack_ns,0.015033
montbard_ft,max_delays_ns,0.889
montbard_ft,period_ns,0.889
montbard_ft,power_mw,80.599
montbard_ft,setup_slack_ns,0.032895
montbard_ft,synth_cells,47702
montbard_ft,timed_endpoints,107255
montbard_ft,wire_length_um,894807
montbard_ft-revb,bench_bist_cycles,5410
montbard_ft-revb,bench_chain_step_cycles,2
montbard_ft-revb,bench_cycles,5543
montbard_ft-revb,bench_hit_latency_cycles,7
montbard_ft-revb,bench_lookup_rate_permille,1000
montbard_ft-revb,bench_throughput_permille,941
montbard_ft-revb,bench_workload_end_ns,4122
montbard_ft-revb,bench_workload_start_ns,495
montbard_ft-revb,cell_area_um2,9717.98
montbard_ft-revb,core_area_um2,40864.8
montbard_ft-revb,die_area_um2,42578.3
montbard_ft-revb,excepted_endpoints,6480
montbard_ft-revb,exceptions,21
montbard_ft-revb,hold_slack_ns,0.015033
montbard_ft-revb,max_delays_ns,0.889
montbard_ft-revb,period_ns,0.889
montbard_ft-revb,power_mw,80.599
montbard_ft-revb,setup_slack_ns,0.032895
montbard_ft-revb,synth_cells,47683
montbard_ft-revb,timed_endpoints,107255
montbard_ft-revb,wire_length_um,894807
