# ------------------------------------------------------------------
# cts.tcl
# Top constraints read again once the clock tree is built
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

# Setup is repaired in functional mode, and hold with scan_en free, so
# that shift paths get their hold buffers too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
