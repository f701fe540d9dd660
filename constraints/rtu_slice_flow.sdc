# ------------------------------------------------------------------
# rtu_slice_flow.sdc
# Slice constraints for the flow
# ------------------------------------------------------------------

# ==================================================================
# Clock
# ==================================================================

create_clock -name clk_trace -period 888 [get_ports clk_trace]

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

# Functional clocks with scan_en left free, unlike the functional
# sign-off mode, so that the shift paths get hold repair too.

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================

# Records and halts pass the top through one port buffer in the band
# between the slice row and the die edge, so the north-edge budgets
# are the top's 445 ps plus that buffer and its wire. For a BUFx2 at
# the slow corner with 5% late derate:
#
#   records  445 + 4 (outside driver into 3 um of pin wire)
#                + 34 (band buffer into 8 um and the slice pin) = 483, taken as 485
#   halt     445 + 43 (band buffer into 3 um and the 4 fF pin)   = 488, taken as 490
#
# Every path between slice and spine starts and ends on a register,
# so the 888 ps period is split evenly, 444 ps on each side.
#
# The scan pins run straight to the top's west edge, up to 450 um
# away. They take the top's 355 ps plus 300 ps for that wire with its
# buffers (some 50 ps per 100 um at the slow corner, derated), 655 ps.
# The slice side needs only a port buffer and a flop.

source /opt/signoff/sdc.tcl
set trace_clock [at_mean_arrival clk_trace]

# records and halt, north edge
set records [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay  {*}$trace_clock -max 485 $records
set_input_delay  {*}$trace_clock -min 0   $records
set_output_delay {*}$trace_clock -max 490 [get_ports halt_req]
set_output_delay {*}$trace_clock -min 0   [get_ports halt_req]

# drain
set drain_out [get_ports {drain_data[*] drain_valid drain_last drain_lines[*]}]
set_input_delay  {*}$trace_clock -max 444 [get_ports drain_grant]
set_input_delay  {*}$trace_clock -min 0   [get_ports drain_grant]
set_output_delay {*}$trace_clock -max 444 $drain_out
set_output_delay {*}$trace_clock -min 0   $drain_out

# register bus
set register_in  [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rvalid reg_rdata[*]}]
set_input_delay  {*}$trace_clock -max 444 $register_in
set_input_delay  {*}$trace_clock -min 0   $register_in
set_output_delay {*}$trace_clock -max 444 $register_out
set_output_delay {*}$trace_clock -min 0   $register_out

# breakpoints and halt
set_input_delay  {*}$trace_clock -max 444 [get_ports halt_in]
set_input_delay  {*}$trace_clock -min 0   [get_ports halt_in]
set_output_delay {*}$trace_clock -max 444 [get_ports {bp_hit[*]}]
set_output_delay {*}$trace_clock -min 0   [get_ports {bp_hit[*]}]

# timestamp and reset
set spine_in [get_ports {ts_value[*] ts_sync rst_n}]
set_input_delay  {*}$trace_clock -max 444 $spine_in
set_input_delay  {*}$trace_clock -min 0   $spine_in

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$trace_clock -max 655 $scan_inputs
set_input_delay  {*}$trace_clock -min 0   $scan_inputs
set_output_delay {*}$trace_clock -max 655 [get_ports {scan_out[*]}]
set_output_delay {*}$trace_clock -min 0   [get_ports {scan_out[*]}]

# scan_en is held in functional mode and changes only with the 10 ns
# shift clock, so its tree to every scan flop is bounded at half the
# shift period here. The bound serves repair only. Sign-off times
# scan_en in its shift mode, which leaves it free.
set_max_delay 5000 -from [get_ports scan_en]
