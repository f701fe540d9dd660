# ------------------------------------------------------------------
# scan_shift_top_mixed_clock.sed
# Top netlist with a trace-clock chain register on clk_fabric
# ------------------------------------------------------------------

/^ SDFH[A-Za-z0-9_]* \\u_cross_trigger\.halt_state\[0\]\$_SDFF_PP0_ /s/\.CLK([^)]*)/.CLK(clk_fabric)/
