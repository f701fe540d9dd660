# ------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with every slice
# ------------------------------------------------------------------

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

# libraries of the corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists and parasitics
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design wickham_rtu

read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == rtu_slice" *]
if {[llength $slices] != 8} {
  puts "flat-timing: FAIL, [llength $slices] slices found in the top"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The slice's constraints give its SRAMs 10%, which the top's file
# leaves out because the top has no SRAM of its own.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# slack
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt

# Insertion delay and skew are the tree's own, so they are read
# without the derates, from the pin to every register of clk_trace.
unset_timing_derate
with_output_to_variable latency {report_clock_latency -clock clk_trace -digits 1}
set file [open $report.latency.rpt w]
puts $file $latency
close $file
if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $latency -> earliest latest]} {
  puts "flat-timing: FAIL, no latency line in the clock report"
  exit 1
}
set skew [expr {$latest - $earliest}]

# figures and verdict
set name "${mode}_${corner}"
puts [format "flat_%s_setup_ps %.1f" $name $setup]
puts [format "flat_%s_hold_ps %.1f" $name $hold]
puts [format "flat_%s_insertion_ps %.1f" $name $latest]
puts [format "flat_%s_skew_ps %.1f" $name $skew]

set misses {}
if {$setup < 0} { lappend misses "setup" }
if {$hold < 0} { lappend misses "hold" }
if {$mode eq "func" && $latest > $::env(FLAT_INSERTION_LIMIT)} { lappend misses "insertion delay" }
if {$mode eq "func" && $skew > $::env(FLAT_SKEW_LIMIT)} { lappend misses "skew" }
if {[llength $misses]} {
  puts "flat-timing $name: FAIL, [join $misses {, }]"
  exit 1
}
puts "flat-timing $name: PASS"
