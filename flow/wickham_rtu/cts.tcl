# ------------------------------------------------------------------
# cts.tcl
# Scan chains and repair once the clock tree is built
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers,
# which the constraints can only find once the tree exists. The flow
# no longer knows its SDC here, so the path comes under a name of its
# own.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement

# ==================================================================
# Slice clock pins
# ==================================================================

# The tree leaves the slices' clock pins up to 26 ps apart (285.6 to
# 311.1 ps, slow corner). The record budgets count from the top's mean
# clock arrival, so a record bit into the earliest slice missed setup
# by 25.8 ps while the same bit into the latest slice met it, with
# 23.8 ps of hold to spare. Each earlier pin gets delay buffers until
# it lies within 3 ps of the latest.
set slice_pins [get_pins -of_objects [get_cells -filter is_macro] -filter is_register_clock]
set latest 0.0
foreach pin $slice_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set delays 0
foreach pin $slice_pins {
  for {set step 0} {$step < 6 && [get_property $pin arrival_max_rise] < $latest - 3.0} {incr step} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
      -buffer_name slice_clock_delay -net_name slice_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr delays
  }
}
utl::info FLW 270 [format "%d delay buffers put the slices' clock pins within 3 ps of %.1f ps" $delays $latest]

# scan chains, by clock leaf and arrival
source $::env(DESIGN_DIR)/scan.tcl
estimate_parasitics -placement

# Setup and hold are repaired with scan_en free, as the flow's
# constraints leave it, so that shift paths get their hold buffers and
# the scan_en tree stays timed. Held at 0 for the setup repair, that
# tree went untimed and was sized down to 2.9 ns of slew at the slice
# pins.
repair_timing -setup -repair_tns 100 -setup_margin 15

# The repair also trims the tree, which moves the mean clock arrival
# that the port budgets count from, so the constraints are read again
# and the repair goes on from there. Its 15 ps of margin cover the
# reference register: with both corners loaded the constraints pick
# one 10 ps away from that of a slow-corner session, as sign-off has.
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -setup -repair_tns 100 -setup_margin 15
size_scan_repeaters [ord::get_db_block]
estimate_parasitics -placement
# Flat timing reads the port budgets from the mean clock arrival over
# every port register, most of them inside the slices, whose clock
# paths part from the top's own near the root. With the 5% derates and
# no credit for the common path, inputs into the top's registers lost
# up to 12 ps of hold there against this level's view (fast corner).
# Their hold is repaired with 20 ps more, and the constraints are read
# again. Record bits into the slices need no such margin once the
# slice views carry the slice's own derates (run flat_hold_views).
set reference [at_mean_arrival clk_trace]
set_input_delay {*}$reference -min -20 $config_in
set_input_delay {*}$reference -min -20 $trace_scan_in
repair_timing -hold -hold_margin 10
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
