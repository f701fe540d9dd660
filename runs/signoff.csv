name,figure,value
rtu_slice,bench_atomic_loop_records_per_cycle,1.003
rtu_slice,bench_flush_latency_ns,49.2
rtu_slice,bench_halt_latency_cycles,5
rtu_slice,bench_output_bytes_per_ns,30.47
rtu_slice,bench_records_per_cycle,4
rtu_slice,bench_steady_end_ns,842.7
rtu_slice,bench_steady_start_ns,247.8
rtu_slice,bench_store_loop_records_per_cycle,2.007
rtu_slice,bench_trace_beats_per_ns,0.947
rtu_slice,cell_area_um2,6658
rtu_slice,core_area_um2,17360.7
rtu_slice,die_area_um2,18517.8
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,2
rtu_slice,hold_slack_ns,0.009992
rtu_slice,period_ns,0.888
rtu_slice,power_mw,56.3573
rtu_slice,setup_slack_ns,0.016449
rtu_slice,synth_cells,33553
rtu_slice,timed_endpoints,28668
rtu_slice,wire_length_um,452241
rtu_slice_eco,bench_atomic_loop_records_per_cycle,1.003
rtu_slice_eco,bench_flush_latency_ns,49.2
rtu_slice_eco,bench_halt_latency_cycles,5
rtu_slice_eco,bench_output_bytes_per_ns,30.47
rtu_slice_eco,bench_records_per_cycle,4
rtu_slice_eco,bench_steady_end_ns,842.7
rtu_slice_eco,bench_steady_start_ns,247.8
rtu_slice_eco,bench_store_loop_records_per_cycle,2.007
rtu_slice_eco,bench_trace_beats_per_ns,0.947
rtu_slice_eco,cell_area_um2,6672.39
rtu_slice_eco,core_area_um2,17360.7
rtu_slice_eco,die_area_um2,18517.8
rtu_slice_eco,eco_cells_removed,133
rtu_slice_eco,eco_cells_resized,42
rtu_slice_eco,eco_cells_touched,237
rtu_slice_eco,excepted_endpoints,0
rtu_slice_eco,exceptions,2
rtu_slice_eco,hold_slack_ns,0.011052
rtu_slice_eco,period_ns,0.888
rtu_slice_eco,power_mw,56.4369
rtu_slice_eco,setup_slack_ns,0.015752
rtu_slice_eco,synth_cells,33656
rtu_slice_eco,timed_endpoints,28728
rtu_slice_eco,wire_length_um,459918
wickham_rtu,bench_atomic_loop_records_per_cycle,1.003
wickham_rtu,bench_flush_latency_ns,49.2
wickham_rtu,bench_halt_latency_cycles,5
wickham_rtu,bench_output_bytes_per_ns,30.47
wickham_rtu,bench_records_per_cycle,4
wickham_rtu,bench_steady_end_ns,842.7
wickham_rtu,bench_steady_start_ns,247.8
wickham_rtu,bench_store_loop_records_per_cycle,2.007
wickham_rtu,bench_trace_beats_per_ns,0.947
wickham_rtu,cell_area_um2,4562.42
wickham_rtu,core_area_um2,178137
wickham_rtu,die_area_um2,180055
wickham_rtu,excepted_endpoints,1104
wickham_rtu,exceptions,12
wickham_rtu,hold_slack_ns,0.006085
wickham_rtu,max_delays_ns,0.888
wickham_rtu,period_ns,0.888
wickham_rtu,power_mw,463.668
wickham_rtu,setup_slack_ns,0.029623
wickham_rtu,synth_cells,15689
wickham_rtu,timed_endpoints,47846
wickham_rtu,wire_length_um,472127
wickham_rtu_eco,bench_atomic_loop_records_per_cycle,1.003
wickham_rtu_eco,bench_flush_latency_ns,49.2
wickham_rtu_eco,bench_halt_latency_cycles,5
wickham_rtu_eco,bench_output_bytes_per_ns,30.47
wickham_rtu_eco,bench_records_per_cycle,4
wickham_rtu_eco,bench_steady_end_ns,842.7
wickham_rtu_eco,bench_steady_start_ns,247.8
wickham_rtu_eco,bench_store_loop_records_per_cycle,2.007
wickham_rtu_eco,bench_trace_beats_per_ns,0.947
wickham_rtu_eco,cell_area_um2,4562.61
wickham_rtu_eco,core_area_um2,178137
wickham_rtu_eco,die_area_um2,180055
wickham_rtu_eco,eco_cells_removed,5
wickham_rtu_eco,eco_cells_resized,0
wickham_rtu_eco,eco_cells_touched,7
wickham_rtu_eco,excepted_endpoints,1104
wickham_rtu_eco,exceptions,12
wickham_rtu_eco,hold_slack_ns,0.006085
wickham_rtu_eco,max_delays_ns,0.888
wickham_rtu_eco,period_ns,0.888
wickham_rtu_eco,power_mw,464.308
wickham_rtu_eco,setup_slack_ns,0.030248
wickham_rtu_eco,synth_cells,15693
wickham_rtu_eco,timed_endpoints,47846
wickham_rtu_eco,wire_length_um,472262
