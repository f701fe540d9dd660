# ------------------------------------------------------------------
# scan_shift_enable_low.sed
# Slice netlist with scan enable tied low at halt_req
# ------------------------------------------------------------------

/^ SDFH[A-Za-z0-9_]* \\halt_req\$_SDFF_PP0_ /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
