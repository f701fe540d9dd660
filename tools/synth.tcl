# ------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis script for every level
# ------------------------------------------------------------------

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(NUM_CORES)

# ==================================================================
# Libraries
# ==================================================================

# The first file sets the time unit (ps), so the SRAM view, in ns,
# comes last.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ==================================================================
# Registers
# ==================================================================

# Registers keep their names and stored polarity, so that the
# register checks of sign-off and equivalence pair them with the RTL.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# ==================================================================
# Design
# ==================================================================

# hardened blocks of a level come as Liberty views
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

# Instantiated clock gates stay, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high -stages $out_dir/stages

# ==================================================================
# Reports and netlist
# ==================================================================

report_results
report_cell_usage
report_checks -path_count 20 -format end
report_checks -path_count 3
report_wns
report_tns

write_netlist $out_dir/$top.v
