name,figure,value
regbank,bench_bundles_per_cycle,1
regbank,bench_cycles,6640
regbank,bench_issue_latency_cycles,6
regbank,bench_issue_latency_cycles_slice0,6
regbank,bench_issue_latency_cycles_slice1,6
regbank,bench_issue_latency_cycles_slice2,6
regbank,bench_issue_latency_cycles_slice3,6
regbank,bench_issue_latency_spread_cycles,0
regbank,bench_operand_bits_per_cycle,1536
regbank,bench_result_bits_per_cycle,1024
regbank,bench_return_latency_cycles,3
regbank,bench_return_latency_cycles_slice0,3
regbank,bench_return_latency_cycles_slice1,3
regbank,bench_return_latency_cycles_slice2,3
regbank,bench_return_latency_cycles_slice3,3
regbank,bench_return_latency_spread_cycles,0
regbank,bench_workload_end_ns,6160.8
regbank,bench_workload_start_ns,532.8
regbank,cell_area_um2,2229.89
regbank,core_area_um2,41213.6
regbank,die_area_um2,41213.6
regbank,excepted_endpoints,585
regbank,exceptions,12
regbank,hold_slack_ns,0.008583
regbank,max_delays_ns,0.9375
regbank,period_ns,0.9375
regbank,power_mw,158.243
regbank,setup_slack_ns,0.077514
regbank,synth_cells,8580
regbank,timed_endpoints,18507
regbank,wire_length_um,149332
regbank_1200,bench_bundles_per_cycle,1
regbank_1200,bench_cycles,6657
regbank_1200,bench_issue_latency_cycles,6
regbank_1200,bench_issue_latency_cycles_slice0,6
regbank_1200,bench_issue_latency_cycles_slice1,6
regbank_1200,bench_issue_latency_cycles_slice2,6
regbank_1200,bench_issue_latency_cycles_slice3,6
regbank_1200,bench_issue_latency_spread_cycles,0
regbank_1200,bench_operand_bits_per_cycle,1536
regbank_1200,bench_result_bits_per_cycle,1024
regbank_1200,bench_return_latency_cycles,3
regbank_1200,bench_return_latency_cycles_slice0,3
regbank_1200,bench_return_latency_cycles_slice1,3
regbank_1200,bench_return_latency_cycles_slice2,3
regbank_1200,bench_return_latency_cycles_slice3,3
regbank_1200,bench_return_latency_spread_cycles,0
regbank_1200,bench_workload_end_ns,5479.4
regbank_1200,bench_workload_start_ns,475.4
regbank_1200,cell_area_um2,2229.89
regbank_1200,core_area_um2,41213.6
regbank_1200,die_area_um2,41213.6
regbank_1200,excepted_endpoints,585
regbank_1200,exceptions,12
regbank_1200,hold_slack_ns,0.008583
regbank_1200,max_delays_ns,0.8333
regbank_1200,period_ns,0.8333
regbank_1200,power_mw,178.166
regbank_1200,setup_slack_ns,0.020204
regbank_1200,synth_cells,8580
regbank_1200,timed_endpoints,18507
regbank_1200,wire_length_um,149332
regbank_decoder,bench_bundles_per_cycle,1
regbank_decoder,bench_cycles,6640
regbank_decoder,bench_issue_latency_cycles,6
regbank_decoder,bench_issue_latency_cycles_slice0,6
regbank_decoder,bench_issue_latency_cycles_slice1,6
regbank_decoder,bench_issue_latency_cycles_slice2,6
regbank_decoder,bench_issue_latency_cycles_slice3,6
regbank_decoder,bench_issue_latency_spread_cycles,0
regbank_decoder,bench_operand_bits_per_cycle,1536
regbank_decoder,bench_result_bits_per_cycle,1024
regbank_decoder,bench_return_latency_cycles,3
regbank_decoder,bench_return_latency_cycles_slice0,3
regbank_decoder,bench_return_latency_cycles_slice1,3
regbank_decoder,bench_return_latency_cycles_slice2,3
regbank_decoder,bench_return_latency_cycles_slice3,3
regbank_decoder,bench_return_latency_spread_cycles,0
regbank_decoder,bench_workload_end_ns,6160.8
regbank_decoder,bench_workload_start_ns,532.8
regbank_decoder,cell_area_um2,1290.26
regbank_decoder,core_area_um2,3252.74
regbank_decoder,die_area_um2,3317.24
regbank_decoder,excepted_endpoints,0
regbank_decoder,exceptions,3
regbank_decoder,hold_slack_ns,0.012433
regbank_decoder,period_ns,0.9375
regbank_decoder,power_mw,17.479
regbank_decoder,setup_slack_ns,0.028042
regbank_decoder,synth_cells,6539
regbank_decoder,timed_endpoints,8064
regbank_decoder,wire_length_um,52127.9
regbank_decoder_1200,bench_bundles_per_cycle,1
regbank_decoder_1200,bench_cycles,6657
regbank_decoder_1200,bench_issue_latency_cycles,6
regbank_decoder_1200,bench_issue_latency_cycles_slice0,6
regbank_decoder_1200,bench_issue_latency_cycles_slice1,6
regbank_decoder_1200,bench_issue_latency_cycles_slice2,6
regbank_decoder_1200,bench_issue_latency_cycles_slice3,6
regbank_decoder_1200,bench_issue_latency_spread_cycles,0
regbank_decoder_1200,bench_operand_bits_per_cycle,1536
regbank_decoder_1200,bench_result_bits_per_cycle,1024
regbank_decoder_1200,bench_return_latency_cycles,3
regbank_decoder_1200,bench_return_latency_cycles_slice0,3
regbank_decoder_1200,bench_return_latency_cycles_slice1,3
regbank_decoder_1200,bench_return_latency_cycles_slice2,3
regbank_decoder_1200,bench_return_latency_cycles_slice3,3
regbank_decoder_1200,bench_return_latency_spread_cycles,0
regbank_decoder_1200,bench_workload_end_ns,5479.4
regbank_decoder_1200,bench_workload_start_ns,475.4
regbank_decoder_1200,cell_area_um2,1290.26
regbank_decoder_1200,core_area_um2,3252.74
regbank_decoder_1200,die_area_um2,3317.24
regbank_decoder_1200,excepted_endpoints,0
regbank_decoder_1200,exceptions,3
regbank_decoder_1200,hold_slack_ns,0.012433
regbank_decoder_1200,period_ns,0.8333
regbank_decoder_1200,power_mw,19.7079
regbank_decoder_1200,setup_slack_ns,0.020526
regbank_decoder_1200,synth_cells,6539
regbank_decoder_1200,timed_endpoints,8064
regbank_decoder_1200,wire_length_um,52127.9
regbank_eco1,bench_bundles_per_cycle,1
regbank_eco1,bench_cycles,6640
regbank_eco1,bench_issue_latency_cycles,6
regbank_eco1,bench_issue_latency_cycles_slice0,6
regbank_eco1,bench_issue_latency_cycles_slice1,6
regbank_eco1,bench_issue_latency_cycles_slice2,6
regbank_eco1,bench_issue_latency_cycles_slice3,6
regbank_eco1,bench_issue_latency_spread_cycles,0
regbank_eco1,bench_operand_bits_per_cycle,1536
regbank_eco1,bench_result_bits_per_cycle,1024
regbank_eco1,bench_return_latency_cycles,3
regbank_eco1,bench_return_latency_cycles_slice0,3
regbank_eco1,bench_return_latency_cycles_slice1,3
regbank_eco1,bench_return_latency_cycles_slice2,3
regbank_eco1,bench_return_latency_cycles_slice3,3
regbank_eco1,bench_return_latency_spread_cycles,0
regbank_eco1,bench_workload_end_ns,6160.8
regbank_eco1,bench_workload_start_ns,532.8
regbank_eco1,cell_area_um2,2091.63
regbank_eco1,core_area_um2,41213.6
regbank_eco1,die_area_um2,41213.6
regbank_eco1,excepted_endpoints,583
regbank_eco1,exceptions,11
regbank_eco1,hold_slack_ns,0.007494
regbank_eco1,max_delays_ns,0.9375
regbank_eco1,period_ns,0.9375
regbank_eco1,power_mw,156.297
regbank_eco1,setup_slack_ns,0.036077
regbank_eco1,synth_cells,8620
regbank_eco1,timed_endpoints,18498
regbank_eco1,wire_length_um,127904
regbank_eco2,bench_bundles_per_cycle,1
regbank_eco2,bench_cycles,6640
regbank_eco2,bench_issue_latency_cycles,6
regbank_eco2,bench_issue_latency_cycles_slice0,6
regbank_eco2,bench_issue_latency_cycles_slice1,6
regbank_eco2,bench_issue_latency_cycles_slice2,6
regbank_eco2,bench_issue_latency_cycles_slice3,6
regbank_eco2,bench_issue_latency_spread_cycles,0
regbank_eco2,bench_operand_bits_per_cycle,1536
regbank_eco2,bench_result_bits_per_cycle,1024
regbank_eco2,bench_return_latency_cycles,3
regbank_eco2,bench_return_latency_cycles_slice0,3
regbank_eco2,bench_return_latency_cycles_slice1,3
regbank_eco2,bench_return_latency_cycles_slice2,3
regbank_eco2,bench_return_latency_cycles_slice3,3
regbank_eco2,bench_return_latency_spread_cycles,0
regbank_eco2,bench_workload_end_ns,6160.8
regbank_eco2,bench_workload_start_ns,532.8
regbank_eco2,cell_area_um2,2194.73
regbank_eco2,core_area_um2,41213.6
regbank_eco2,die_area_um2,41213.6
regbank_eco2,excepted_endpoints,585
regbank_eco2,exceptions,11
regbank_eco2,hold_slack_ns,0.008184
regbank_eco2,max_delays_ns,0.9375
regbank_eco2,period_ns,0.9375
regbank_eco2,power_mw,157.242
regbank_eco2,setup_slack_ns,0.053744
regbank_eco2,synth_cells,8634
regbank_eco2,timed_endpoints,18502
regbank_eco2,wire_length_um,129667
regbank_slice,bench_bundles_per_cycle,1
regbank_slice,bench_cycles,6640
regbank_slice,bench_issue_latency_cycles,6
regbank_slice,bench_issue_latency_cycles_slice0,6
regbank_slice,bench_issue_latency_cycles_slice1,6
regbank_slice,bench_issue_latency_cycles_slice2,6
regbank_slice,bench_issue_latency_cycles_slice3,6
regbank_slice,bench_issue_latency_spread_cycles,0
regbank_slice,bench_operand_bits_per_cycle,1536
regbank_slice,bench_result_bits_per_cycle,1024
regbank_slice,bench_return_latency_cycles,3
regbank_slice,bench_return_latency_cycles_slice0,3
regbank_slice,bench_return_latency_cycles_slice1,3
regbank_slice,bench_return_latency_cycles_slice2,3
regbank_slice,bench_return_latency_cycles_slice3,3
regbank_slice,bench_return_latency_spread_cycles,0
regbank_slice,bench_workload_end_ns,6160.8
regbank_slice,bench_workload_start_ns,532.8
regbank_slice,cell_area_um2,2823.83
regbank_slice,core_area_um2,7411.31
regbank_slice,die_area_um2,7558.27
regbank_slice,excepted_endpoints,1310
regbank_slice,exceptions,6
regbank_slice,hold_slack_ns,0.010794
regbank_slice,max_delays_ns,2.1957
regbank_slice,period_ns,0.9375
regbank_slice,power_mw,32.9187
regbank_slice,setup_slack_ns,0.008953
regbank_slice,synth_cells,11919
regbank_slice,timed_endpoints,17121
regbank_slice,wire_length_um,264780
regbank_slice_1200,bench_bundles_per_cycle,1
regbank_slice_1200,bench_cycles,6657
regbank_slice_1200,bench_issue_latency_cycles,6
regbank_slice_1200,bench_issue_latency_cycles_slice0,6
regbank_slice_1200,bench_issue_latency_cycles_slice1,6
regbank_slice_1200,bench_issue_latency_cycles_slice2,6
regbank_slice_1200,bench_issue_latency_cycles_slice3,6
regbank_slice_1200,bench_issue_latency_spread_cycles,0
regbank_slice_1200,bench_operand_bits_per_cycle,1536
regbank_slice_1200,bench_result_bits_per_cycle,1024
regbank_slice_1200,bench_return_latency_cycles,3
regbank_slice_1200,bench_return_latency_cycles_slice0,3
regbank_slice_1200,bench_return_latency_cycles_slice1,3
regbank_slice_1200,bench_return_latency_cycles_slice2,3
regbank_slice_1200,bench_return_latency_cycles_slice3,3
regbank_slice_1200,bench_return_latency_spread_cycles,0
regbank_slice_1200,bench_workload_end_ns,5479.4
regbank_slice_1200,bench_workload_start_ns,475.4
regbank_slice_1200,cell_area_um2,2823.83
regbank_slice_1200,core_area_um2,7411.31
regbank_slice_1200,die_area_um2,7558.27
regbank_slice_1200,excepted_endpoints,1310
regbank_slice_1200,exceptions,6
regbank_slice_1200,hold_slack_ns,0.010794
regbank_slice_1200,max_delays_ns,2.1957
regbank_slice_1200,period_ns,0.8333
regbank_slice_1200,power_mw,37.0609
regbank_slice_1200,setup_slack_ns,0.008953
regbank_slice_1200,synth_cells,11919
regbank_slice_1200,timed_endpoints,17121
regbank_slice_1200,wire_length_um,264780
