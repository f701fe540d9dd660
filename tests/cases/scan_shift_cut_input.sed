# ------------------------------------------------------------------
# scan_shift_cut_input.sed
# Slice netlist with the scan input of halt_previous cut
# ------------------------------------------------------------------

/^ SDFH[A-Za-z0-9_]* \\halt_previous\$_SDFF_PP0_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
