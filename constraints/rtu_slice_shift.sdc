# ------------------------------------------------------------------
# rtu_slice_shift.sdc
# Slice constraints, scan shift mode
# ------------------------------------------------------------------

# ==================================================================
# Clock
# ==================================================================

create_clock -name clk_trace -period 10000 [get_ports clk_trace]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The ring SRAMs have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ==================================================================
# Mode
# ==================================================================

# scan_en is left free rather than held at 1, so that its tree to the
# scan flops and clock gates is timed with its shift budget below.
# Capture paths are then timed at the shift clock as well.

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================

# The 10 ns period is split evenly, 5 ns on each side of every port.
# That covers the top's 4.0 ns shift budget plus its port buffers and
# the spine wire to the scan pins on the west edge.

source /opt/signoff/sdc.tcl
set trace_clock [at_mean_arrival clk_trace]

# records and halt, north edge
set records [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay  {*}$trace_clock -max 5000 $records
set_input_delay  {*}$trace_clock -min 0   $records
set_output_delay {*}$trace_clock -max 5000 [get_ports halt_req]
set_output_delay {*}$trace_clock -min 0   [get_ports halt_req]

# drain
set drain_out [get_ports {drain_data[*] drain_valid drain_last drain_lines[*]}]
set_input_delay  {*}$trace_clock -max 5000 [get_ports drain_grant]
set_input_delay  {*}$trace_clock -min 0   [get_ports drain_grant]
set_output_delay {*}$trace_clock -max 5000 $drain_out
set_output_delay {*}$trace_clock -min 0   $drain_out

# register bus
set register_in  [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rvalid reg_rdata[*]}]
set_input_delay  {*}$trace_clock -max 5000 $register_in
set_input_delay  {*}$trace_clock -min 0   $register_in
set_output_delay {*}$trace_clock -max 5000 $register_out
set_output_delay {*}$trace_clock -min 0   $register_out

# breakpoints and halt
set_input_delay  {*}$trace_clock -max 5000 [get_ports halt_in]
set_input_delay  {*}$trace_clock -min 0   [get_ports halt_in]
set_output_delay {*}$trace_clock -max 5000 [get_ports {bp_hit[*]}]
set_output_delay {*}$trace_clock -min 0   [get_ports {bp_hit[*]}]

# timestamp and reset
set spine_in [get_ports {ts_value[*] ts_sync rst_n}]
set_input_delay  {*}$trace_clock -max 5000 $spine_in
set_input_delay  {*}$trace_clock -min 0   $spine_in

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$trace_clock -max 5000 $scan_inputs
set_input_delay  {*}$trace_clock -min 0   $scan_inputs
set_output_delay {*}$trace_clock -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$trace_clock -min 0   [get_ports {scan_out[*]}]
