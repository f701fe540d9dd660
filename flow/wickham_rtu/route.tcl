# ------------------------------------------------------------------
# route.tcl
# Top repaired again on global routes
# ------------------------------------------------------------------

# The constraints are read again for the mean clock arrival of the
# tree as it now stands, and setup is repaired on the global routes.
# The margin is 5 ps, against 15 ps at the clock tree, because the
# cells of the top are close to their ceiling of 30,000.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# Hold is not repaired here. On the global routes the top's registers
# are clocked some 70 ps later against the slices' clock pins than
# once routed and extracted (398 ps against 329 ps at one funnel stop,
# fast corner), and the repair put 2,488 hold buffers on the paths from
# the slices into the funnel and register stops. The clock-tree
# stage's hold repair, on placement estimates, stands.
repair_timing -setup -repair_tns 100 -setup_margin 5

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_top_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
