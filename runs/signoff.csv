name,figure,value
montbard_ft,bench_bist_cycles,5410
montbard_ft,bench_chain_step_cycles,2
montbard_ft,bench_cycles,5543
montbard_ft,bench_hit_latency_cycles,7
montbard_ft,bench_lookup_rate_permille,1000
montbard_ft,bench_throughput_permille,941
montbard_ft,bench_workload_end_ns,4122
montbard_ft,bench_workload_start_ns,495
montbard_ft,cell_area_um2,9613.7
montbard_ft,core_area_um2,40864.8
montbard_ft,die_area_um2,42578.3
montbard_ft,excepted_endpoints,6472
montbard_ft,exceptions,21
montbard_ft,hold_slack_ns,0.015033
montbard_ft,max_delays_ns,0.889
montbard_ft,period_ns,0.889
montbard_ft,power_mw,53.4548
montbard_ft,setup_slack_ns,0.062593
montbard_ft,synth_cells,47763
montbard_ft,timed_endpoints,107255
montbard_ft,wire_length_um,853705
montbard_ft-revb,bench_bist_cycles,5410
montbard_ft-revb,bench_chain_step_cycles,2
montbard_ft-revb,bench_cycles,5543
montbard_ft-revb,bench_hit_latency_cycles,7
montbard_ft-revb,bench_lookup_rate_permille,1000
montbard_ft-revb,bench_throughput_permille,941
montbard_ft-revb,bench_workload_end_ns,4122
montbard_ft-revb,bench_workload_start_ns,495
montbard_ft-revb,cell_area_um2,9613.7
montbard_ft-revb,core_area_um2,40864.8
montbard_ft-revb,die_area_um2,42578.3
montbard_ft-revb,excepted_endpoints,6472
montbard_ft-revb,exceptions,21
montbard_ft-revb,hold_slack_ns,0.015033
montbard_ft-revb,max_delays_ns,0.889
montbard_ft-revb,period_ns,0.889
montbard_ft-revb,power_mw,53.4548
montbard_ft-revb,setup_slack_ns,0.062593
montbard_ft-revb,synth_cells,47770
montbard_ft-revb,timed_endpoints,107255
montbard_ft-revb,wire_length_um,853705
montbard_ft-revc,bench_bist_cycles,5410
montbard_ft-revc,bench_chain_step_cycles,2
montbard_ft-revc,bench_cycles,5543
montbard_ft-revc,bench_hit_latency_cycles,7
montbard_ft-revc,bench_lookup_rate_permille,1000
montbard_ft-revc,bench_throughput_permille,941
montbard_ft-revc,bench_workload_end_ns,4122
montbard_ft-revc,bench_workload_start_ns,495
montbard_ft-revc,cell_area_um2,9621.4
montbard_ft-revc,core_area_um2,40864.8
montbard_ft-revc,die_area_um2,42578.3
montbard_ft-revc,excepted_endpoints,8040
montbard_ft-revc,exceptions,21
montbard_ft-revc,hold_slack_ns,0.014982
montbard_ft-revc,max_delays_ns,0.889
montbard_ft-revc,period_ns,0.889
montbard_ft-revc,power_mw,53.4579
montbard_ft-revc,setup_slack_ns,0.054938
montbard_ft-revc,synth_cells,47882
montbard_ft-revc,timed_endpoints,107255
montbard_ft-revc,wire_length_um,854388
montbard_ft_1250mhz,bench_bist_cycles,5418
montbard_ft_1250mhz,bench_chain_step_cycles,2
montbard_ft_1250mhz,bench_cycles,5595
montbard_ft_1250mhz,bench_hit_latency_cycles,7
montbard_ft_1250mhz,bench_lookup_rate_permille,1000
montbard_ft_1250mhz,bench_throughput_permille,941
montbard_ft_1250mhz,bench_workload_end_ns,3726
montbard_ft_1250mhz,bench_workload_start_ns,462
montbard_ft_1250mhz,cell_area_um2,9710.38
montbard_ft_1250mhz,core_area_um2,40864.8
montbard_ft_1250mhz,die_area_um2,42578.3
montbard_ft_1250mhz,excepted_endpoints,6472
montbard_ft_1250mhz,exceptions,21
montbard_ft_1250mhz,hold_slack_ns,0.014469
montbard_ft_1250mhz,max_delays_ns,0.8
montbard_ft_1250mhz,period_ns,0.8
montbard_ft_1250mhz,power_mw,59.3693
montbard_ft_1250mhz,setup_slack_ns,0.022929
montbard_ft_1250mhz,synth_cells,47928
montbard_ft_1250mhz,timed_endpoints,107255
montbard_ft_1250mhz,wire_length_um,866200
montbard_ft_1250mhz-revc,bench_bist_cycles,5418
montbard_ft_1250mhz-revc,bench_chain_step_cycles,2
montbard_ft_1250mhz-revc,bench_cycles,5595
montbard_ft_1250mhz-revc,bench_hit_latency_cycles,7
montbard_ft_1250mhz-revc,bench_lookup_rate_permille,1000
montbard_ft_1250mhz-revc,bench_throughput_permille,941
montbard_ft_1250mhz-revc,bench_workload_end_ns,3726
montbard_ft_1250mhz-revc,bench_workload_start_ns,462
montbard_ft_1250mhz-revc,cell_area_um2,9717.98
montbard_ft_1250mhz-revc,core_area_um2,40864.8
montbard_ft_1250mhz-revc,die_area_um2,42578.3
montbard_ft_1250mhz-revc,excepted_endpoints,8040
montbard_ft_1250mhz-revc,exceptions,21
montbard_ft_1250mhz-revc,hold_slack_ns,0.014634
montbard_ft_1250mhz-revc,max_delays_ns,0.8
montbard_ft_1250mhz-revc,period_ns,0.8
montbard_ft_1250mhz-revc,power_mw,59.3729
montbard_ft_1250mhz-revc,setup_slack_ns,0.00429
montbard_ft_1250mhz-revc,synth_cells,47709
montbard_ft_1250mhz-revc,timed_endpoints,107255
montbard_ft_1250mhz-revc,wire_length_um,867086
montbard_ft_revd,bench_bist_cycles,5410
montbard_ft_revd,bench_chain_step_cycles,2
montbard_ft_revd,bench_cycles,5543
montbard_ft_revd,bench_hit_latency_cycles,7
montbard_ft_revd,bench_lookup_rate_permille,1000
montbard_ft_revd,bench_throughput_permille,941
montbard_ft_revd,bench_workload_end_ns,4122
montbard_ft_revd,bench_workload_start_ns,495
montbard_ft_revd,cell_area_um2,9666.77
montbard_ft_revd,core_area_um2,40864.8
montbard_ft_revd,die_area_um2,42578.3
montbard_ft_revd,excepted_endpoints,8040
montbard_ft_revd,exceptions,21
montbard_ft_revd,hold_slack_ns,0.015028
montbard_ft_revd,max_delays_ns,0.889
montbard_ft_revd,period_ns,0.889
montbard_ft_revd,power_mw,68.159
montbard_ft_revd,setup_slack_ns,0.020903
montbard_ft_revd,synth_cells,48029
montbard_ft_revd,timed_endpoints,105451
montbard_ft_revd,wire_length_um,873141
montbard_ft_revd,workload_power_mw,41.159
