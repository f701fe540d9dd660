# ------------------------------------------------------------------
# wickham_rtu_func.sdc
# Top-level constraints, functional mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_trace  -period 888  [get_ports clk_trace]
create_clock -name clk_fabric -period 1000 [get_ports clk_fabric]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The ring SRAMs sit inside the slices. Their 10% derate is applied
# by the slice constraints, from which the slice timing views are
# written, so no SRAM is derated here.

# ==================================================================
# Mode
# ==================================================================

# Scan shift is off in functional mode. The scan_en tree is timed in
# shift mode, which leaves scan_en free.
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================

source /opt/signoff/sdc.tcl
set trace_clock  [at_mean_arrival clk_trace]
set fabric_clock [at_mean_arrival clk_fabric]

# records
set records [get_ports {rec*_valid[*] rec*_data[*]}]
set_input_delay {*}$trace_clock -max 445 $records
set_input_delay {*}$trace_clock -min 0   $records

# halts
set_output_delay {*}$trace_clock -max 445 [get_ports {halt_req[*]}]
set_output_delay {*}$trace_clock -min 0   [get_ports {halt_req[*]}]

# configuration
set config_in  [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set config_out [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_input_delay  {*}$trace_clock -max 355 $config_in
set_input_delay  {*}$trace_clock -min 0   $config_in
set_output_delay {*}$trace_clock -max 355 $config_out
set_output_delay {*}$trace_clock -min 0   $config_out

# trace output
set trace_out [get_ports {trace_valid trace_data[*]}]
set_input_delay  {*}$fabric_clock -max 450 [get_ports trace_ready]
set_input_delay  {*}$fabric_clock -min 0   [get_ports trace_ready]
set_output_delay {*}$fabric_clock -max 450 $trace_out
set_output_delay {*}$fabric_clock -min 0   $trace_out

# scan, all on clk_trace but chain 33
set trace_scan_in  [get_ports {scan_in[*]}  -filter {name != scan_in[33]}]
set trace_scan_out [get_ports {scan_out[*]} -filter {name != scan_out[33]}]
set_input_delay  {*}$trace_clock  -max 355 $trace_scan_in
set_input_delay  {*}$trace_clock  -min 0   $trace_scan_in
set_output_delay {*}$trace_clock  -max 355 $trace_scan_out
set_output_delay {*}$trace_clock  -min 0   $trace_scan_out
set_input_delay  {*}$fabric_clock -max 355 [get_ports {scan_in[33]}]
set_input_delay  {*}$fabric_clock -min 0   [get_ports {scan_in[33]}]
set_output_delay {*}$fabric_clock -max 355 [get_ports {scan_out[33]}]
set_output_delay {*}$fabric_clock -min 0   [get_ports {scan_out[33]}]
set_input_delay  {*}$trace_clock  -max 355 [get_ports scan_en]
set_input_delay  {*}$trace_clock  -min 0   [get_ports scan_en]

# ==================================================================
# Resets
# ==================================================================

# Each reset pin is timed from its synchronizer's clock with no
# outside delay, so that the bound below applies to the wire alone.
set_input_delay {*}$trace_clock  0 [get_ports rst_trace_n]
set_input_delay {*}$fabric_clock 0 [get_ports rst_fabric_n]

# The reset pins are asynchronous and feed only their two-stage
# synchronizers, so the wire to the first stage is bounded to one
# trace period in place of a clock edge. Its hold check stays, as for
# any timed pin.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_trace_n rst_fabric_n}]

# ==================================================================
# Crossings between clk_trace and clk_fabric
# ==================================================================

# The clocks are asynchronous. Every path between them ends on a
# synchronizer or is FIFO data held stable by the Gray pointers, so it
# is bounded to the shorter period to keep the pointer bits within one
# cycle of each other.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_trace] -to [get_clocks clk_fabric]

# The reverse direction is bounded the same way, for the same reason.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_trace]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_trace] -to [get_clocks clk_fabric]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_trace]
