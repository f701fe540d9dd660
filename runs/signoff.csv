name,figure,value
rtu_slice,bench_atomic_loop_records_per_cycle,1.007
rtu_slice,bench_flush_latency_ns,49.2
rtu_slice,bench_halt_latency_cycles,5
rtu_slice,bench_output_bytes_per_ns,30.47
rtu_slice,bench_records_per_cycle,4
rtu_slice,bench_steady_end_ns,842.7
rtu_slice,bench_steady_start_ns,247.8
rtu_slice,bench_store_loop_records_per_cycle,2.01
rtu_slice,bench_trace_beats_per_ns,0.947
rtu_slice,cell_area_um2,6756.56
rtu_slice,core_area_um2,17360.7
rtu_slice,die_area_um2,18517.8
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,1
rtu_slice,hold_slack_ns,0.012921
rtu_slice,period_ns,0.888
rtu_slice,power_mw,56.7146
rtu_slice,setup_slack_ns,0.0181
rtu_slice,synth_cells,34132
rtu_slice,timed_endpoints,36073
rtu_slice,wire_length_um,447017
rtu_slice_eco,bench_atomic_loop_records_per_cycle,1.007
rtu_slice_eco,bench_flush_latency_ns,49.2
rtu_slice_eco,bench_halt_latency_cycles,5
rtu_slice_eco,bench_output_bytes_per_ns,30.47
rtu_slice_eco,bench_records_per_cycle,4
rtu_slice_eco,bench_steady_end_ns,842.7
rtu_slice_eco,bench_steady_start_ns,247.8
rtu_slice_eco,bench_store_loop_records_per_cycle,2.01
rtu_slice_eco,bench_trace_beats_per_ns,0.947
rtu_slice_eco,cell_area_um2,6770.34
rtu_slice_eco,core_area_um2,17360.7
rtu_slice_eco,die_area_um2,18517.8
rtu_slice_eco,eco_cells_removed,101
rtu_slice_eco,eco_cells_resized,39
rtu_slice_eco,eco_cells_touched,197
rtu_slice_eco,excepted_endpoints,0
rtu_slice_eco,exceptions,1
rtu_slice_eco,hold_slack_ns,0.012747
rtu_slice_eco,period_ns,0.888
rtu_slice_eco,power_mw,56.7823
rtu_slice_eco,setup_slack_ns,0.017408
rtu_slice_eco,synth_cells,34229
rtu_slice_eco,timed_endpoints,36148
rtu_slice_eco,wire_length_um,453559
wickham_rtu,bench_atomic_loop_records_per_cycle,1.007
wickham_rtu,bench_flush_latency_ns,49.2
wickham_rtu,bench_halt_latency_cycles,5
wickham_rtu,bench_output_bytes_per_ns,30.47
wickham_rtu,bench_records_per_cycle,4
wickham_rtu,bench_steady_end_ns,842.7
wickham_rtu,bench_steady_start_ns,247.8
wickham_rtu,bench_store_loop_records_per_cycle,2.01
wickham_rtu,bench_trace_beats_per_ns,0.947
wickham_rtu,cell_area_um2,4609.12
wickham_rtu,core_area_um2,178137
wickham_rtu,die_area_um2,180055
wickham_rtu,excepted_endpoints,22929
wickham_rtu,exceptions,13
wickham_rtu,hold_slack_ns,0.00537
wickham_rtu,max_delays_ns,10.888
wickham_rtu,period_ns,0.888
wickham_rtu,power_mw,466.337
wickham_rtu,setup_slack_ns,0.013999
wickham_rtu,synth_cells,15761
wickham_rtu,timed_endpoints,55121
wickham_rtu,wire_length_um,475334
wickham_rtu_eco,bench_atomic_loop_records_per_cycle,1.007
wickham_rtu_eco,bench_flush_latency_ns,49.2
wickham_rtu_eco,bench_halt_latency_cycles,5
wickham_rtu_eco,bench_output_bytes_per_ns,30.47
wickham_rtu_eco,bench_records_per_cycle,4
wickham_rtu_eco,bench_steady_end_ns,842.7
wickham_rtu_eco,bench_steady_start_ns,247.8
wickham_rtu_eco,bench_store_loop_records_per_cycle,2.01
wickham_rtu_eco,bench_trace_beats_per_ns,0.947
wickham_rtu_eco,cell_area_um2,4609.12
wickham_rtu_eco,core_area_um2,178137
wickham_rtu_eco,die_area_um2,180055
wickham_rtu_eco,eco_cells_removed,5
wickham_rtu_eco,eco_cells_resized,0
wickham_rtu_eco,eco_cells_touched,5
wickham_rtu_eco,excepted_endpoints,22929
wickham_rtu_eco,exceptions,13
wickham_rtu_eco,hold_slack_ns,0.005242
wickham_rtu_eco,max_delays_ns,10.888
wickham_rtu_eco,period_ns,0.888
wickham_rtu_eco,power_mw,466.879
wickham_rtu_eco,setup_slack_ns,0.013348
wickham_rtu_eco,synth_cells,15757
wickham_rtu_eco,timed_endpoints,55121
wickham_rtu_eco,wire_length_um,475378
