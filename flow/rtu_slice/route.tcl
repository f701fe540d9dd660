# ------------------------------------------------------------------
# route.tcl
# Hold repaired again at global route, with margin
# ------------------------------------------------------------------

# The stock repair at global route aims at zero hold slack. Sign-off,
# with one corner loaded, read the record inputs' hold 8 ps below this
# stage's figure (run slice_clock_sram), so it is repaired again here
# to the 16 ps of the clock-tree repair, and the new buffers are routed
# in.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 16

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_margin.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
