# ------------------------------------------------------------------
# wickham_rtu_shift.sdc
# Top-level constraints, scan shift mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_trace  -period 10000 [get_ports clk_trace]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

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

# scan_en is left free rather than held at 1, so that its tree to the
# scan flops, clock gates and slices is timed with its shift budget
# below. Capture paths are then timed at the shift clocks as well.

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
set_input_delay {*}$trace_clock -max 4000 $records
set_input_delay {*}$trace_clock -min 0   $records

# halts
set_output_delay {*}$trace_clock -max 4000 [get_ports {halt_req[*]}]
set_output_delay {*}$trace_clock -min 0   [get_ports {halt_req[*]}]

# configuration
set config_in  [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set config_out [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_input_delay  {*}$trace_clock -max 4000 $config_in
set_input_delay  {*}$trace_clock -min 0   $config_in
set_output_delay {*}$trace_clock -max 4000 $config_out
set_output_delay {*}$trace_clock -min 0   $config_out

# trace output
set trace_out [get_ports {trace_valid trace_data[*]}]
set_input_delay  {*}$fabric_clock -max 4000 [get_ports trace_ready]
set_input_delay  {*}$fabric_clock -min 0   [get_ports trace_ready]
set_output_delay {*}$fabric_clock -max 4000 $trace_out
set_output_delay {*}$fabric_clock -min 0   $trace_out

# scan, all on clk_trace but chain 33
set trace_scan_in  [get_ports {scan_in[*]}  -filter {name != scan_in[33]}]
set trace_scan_out [get_ports {scan_out[*]} -filter {name != scan_out[33]}]
set_input_delay  {*}$trace_clock  -max 4000 $trace_scan_in
set_input_delay  {*}$trace_clock  -min 0   $trace_scan_in
set_output_delay {*}$trace_clock  -max 4000 $trace_scan_out
set_output_delay {*}$trace_clock  -min 0   $trace_scan_out
set_input_delay  {*}$fabric_clock -max 4000 [get_ports {scan_in[33]}]
set_input_delay  {*}$fabric_clock -min 0   [get_ports {scan_in[33]}]
set_output_delay {*}$fabric_clock -max 4000 [get_ports {scan_out[33]}]
set_output_delay {*}$fabric_clock -min 0   [get_ports {scan_out[33]}]

# scan enable, on both clocks
set_input_delay  {*}$trace_clock  -max 4000 [get_ports scan_en]
set_input_delay  {*}$trace_clock  -min 0    [get_ports scan_en]
set_input_delay  {*}$fabric_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric_clock -min 0    -add_delay [get_ports scan_en]

# scan_en reaches the registers of both clocks, and each register
# sees it against its own clock's shift edge. A launch from one
# clock's budget into the other clock's registers is bounded to the
# 10 ns shift period, or the crossing bound below would read the
# 4 ns outside delay against 888 ps. Their hold stays cut, as for any
# crossing, and is timed from the other budget.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_trace] -through [get_ports scan_en] -to [get_clocks clk_fabric]

# The same bound holds the other way, for the clk_trace registers and slices.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fabric] -through [get_ports scan_en] -to [get_clocks clk_trace]

# ==================================================================
# Resets
# ==================================================================

# Each reset pin is timed from its synchronizer's clock with no
# outside delay, so that the bound below applies to the wire alone.
set_input_delay {*}$trace_clock  0 [get_ports rst_trace_n]
set_input_delay {*}$fabric_clock 0 [get_ports rst_fabric_n]

# The reset pins are asynchronous and feed only their two-stage
# synchronizers. The wire to the first stage keeps its functional
# bound of 888 ps, because it is the same wire in every mode. Its
# hold check stays, as for any timed pin.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_trace_n rst_fabric_n}]

# ==================================================================
# Crossings between clk_trace and clk_fabric
# ==================================================================

# The clocks are asynchronous, and no chain mixes them. Every path
# between them ends on a synchronizer or is FIFO data held stable by
# the Gray pointers, and keeps its functional bound of 888 ps.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_trace] -to [get_clocks clk_fabric]

# The reverse direction is bounded the same way, for the same reason.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_trace]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_trace] -to [get_clocks clk_fabric]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_trace]
