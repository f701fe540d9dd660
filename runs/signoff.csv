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
rtu_slice,cell_area_um2,6352.36
rtu_slice,core_area_um2,17360.7
rtu_slice,die_area_um2,18517.8
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,2
rtu_slice,hold_slack_ns,0.008356
rtu_slice,period_ns,0.888
rtu_slice,power_mw,68.4081
rtu_slice,setup_slack_ns,0.030666
rtu_slice,synth_cells,33590
rtu_slice,timed_endpoints,28652
rtu_slice,wire_length_um,433929
