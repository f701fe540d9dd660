# ------------------------------------------------------------------
# place.tcl
# Setup repair of the placed slice
# ------------------------------------------------------------------

# This session reads no barred cells of its own, so the list is set
# again: repair must not bring back RVT flops or cells without scan.
set_dont_use $::env(DONT_USE_CELLS)

# The flow's constraints leave scan_en free for hold repair, so they
# time it at the functional period into every SE pin. Shift runs at
# 10 ns, and those 6,800 misses made the repair give up early, so
# setup is repaired in functional mode, as sign-off times it.
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
