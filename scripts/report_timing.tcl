# ------------------------------------------------------------------
# report_timing.tcl
# Setup and hold of a stage at one corner
# ------------------------------------------------------------------

# One corner a session, as sign-off times them.
set corner $::env(FLOW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# Behind a built tree the port budgets count from the mean clock
# arrival, which the constraints find only with this flag set.
set tree [expr {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} elseif {$::env(FLOW_ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# ==================================================================
# Summary
# ==================================================================

set block [ord::get_db_block]
set cells 0
set area 0.0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match "CORE_SPACER*" [$master getType]] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "summary cells %d area_um2 %.0f" $cells [expr {$area / $dbu / $dbu}]]
dict for {vt count} $vt_counts {
  puts [format "summary vt %s %d %.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ==================================================================
# Clock tree
# ==================================================================

if {$tree} {
  report_clock_skew -digits 1
  report_clock_latency -digits 1
  report_clock_min_period
}

# ==================================================================
# Worst paths
# ==================================================================

report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
