# ------------------------------------------------------------------
# write_views.tcl
# Block abstract and one corner's timing view
# ------------------------------------------------------------------

# Each session loads one corner alone. With several corners loaded,
# every view took the slow clock-to-output, which hides hold at the
# level above.
set corner $::env(VIEW_CORNER)
foreach lib $::env(ABSTRACT_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# Port budgets count from the mean clock arrival once a tree exists.
set tree [expr {$::env(FLOW_TREE) == 1}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
} else {
  # A placed block has no tree yet. Its clock is ideal, with the
  # insertion delay and slew that the tree is planned to give.
  set_clock_latency    $::env(VIEW_LATENCY)    [all_clocks]
  set_clock_transition $::env(VIEW_TRANSITION) [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# The clock's source latency belongs to the level above.
set_clock_latency -source 0 [all_clocks]

# ==================================================================
# Timing view
# ==================================================================

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
report_clock_latency

# ==================================================================
# Abstract
# ==================================================================

# The level above mirrors some copies (MX for the south row), which
# the LEF must allow. It is written once, with the first corner.
if {$corner eq [lindex $::env(ABSTRACT_CORNERS) 0]} {
  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set handle [open $lef]
  set text [read $handle]
  close $handle
  set symmetry "SYMMETRY $::env(ABSTRACT_SYMMETRY) ;"
  if {![regsub -line {^(\s*)SYMMETRY [^;]*;} $text "\\1$symmetry" text] &&
      ![regsub -line {^(\s*)SIZE [^;]*;} $text "&\n\\1$symmetry" text]} {
    utl::error FLW 150 "$lef has no SIZE line to put the symmetry under"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
