name,figure,value
regbank_decoder,bench_bundles_per_cycle,1
regbank_decoder,bench_cycles,6640
regbank_decoder,bench_issue_latency_cycles,6
regbank_decoder,bench_issue_latency_spread_cycles,0
regbank_decoder,bench_operand_bits_per_cycle,1536
regbank_decoder,bench_result_bits_per_cycle,1024
regbank_decoder,bench_return_latency_cycles,3
regbank_decoder,bench_return_latency_spread_cycles,0
regbank_decoder,bench_workload_end_ns,6160.8
regbank_decoder,bench_workload_start_ns,532.8
regbank_decoder,cell_area_um2,1236.3
regbank_decoder,core_area_um2,3252.74
regbank_decoder,die_area_um2,3317.24
regbank_decoder,excepted_endpoints,0
regbank_decoder,exceptions,2
regbank_decoder,hold_slack_ns,0.007974
regbank_decoder,period_ns,0.9375
regbank_decoder,power_mw,26.7849
regbank_decoder,setup_slack_ns,0.008441
regbank_decoder,synth_cells,6556
regbank_decoder,timed_endpoints,8042
regbank_decoder,wire_length_um,49303
regbank_slice,bench_bundles_per_cycle,1
regbank_slice,bench_cycles,6640
regbank_slice,bench_issue_latency_cycles,6
regbank_slice,bench_issue_latency_spread_cycles,0
regbank_slice,bench_operand_bits_per_cycle,1536
regbank_slice,bench_result_bits_per_cycle,1024
regbank_slice,bench_return_latency_cycles,3
regbank_slice,bench_return_latency_spread_cycles,0
regbank_slice,bench_workload_end_ns,6160.8
regbank_slice,bench_workload_start_ns,532.8
regbank_slice,cell_area_um2,2593.1
regbank_slice,core_area_um2,7411.31
regbank_slice,die_area_um2,7558.27
regbank_slice,excepted_endpoints,1310
regbank_slice,exceptions,5
regbank_slice,hold_slack_ns,0.008157
regbank_slice,max_delays_ns,1.3686
regbank_slice,period_ns,0.9375
regbank_slice,power_mw,70.404
regbank_slice,setup_slack_ns,0.008027
regbank_slice,synth_cells,11877
regbank_slice,timed_endpoints,16304
regbank_slice,wire_length_um,254461
