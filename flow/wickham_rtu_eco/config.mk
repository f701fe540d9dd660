# ------------------------------------------------------------------
# config.mk
# ECO settings of the top level, revision 2
# ------------------------------------------------------------------

# The top's netlist changes only in the identity constant of its
# registers, so the same cone patch runs on the routed base top. The
# slices are the ECO slice's views (SLICE_BUILD on the command line).
ECO_BASE_RESULTS ?= $(PROJECT_DIR)/build/flow/wickham_rtu/results
ECO_BASE_FILES    = $(addprefix $(ECO_BASE_RESULTS)/,1_synth.v 6_final.odb 6_final.v 6_final.sdc) \
                    $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(ECO_HOLD_SPEF)

ECO_NETLIST = $(RESULTS_DIR)/1_synth.v

ECO_TCL     = $(PROJECT_DIR)/flow/rtu_slice_eco/eco.tcl
ECO_SCRIPTS = $(ECO_TCL) $(PROJECT_DIR)/scripts/eco_cones.py

ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(SLICE_LEF)
ECO_LIBS = $(filter-out $(SLICE_SLOW_LIB),$(SYNTH_LIB_FILES))

ECO_SDC = $(SDC_FILE)

# No repair round at the top. Its hold repair put 2,141 buffers on two
# endpoints of 0.6 ps at the slices' pins, far past the ECO's budget,
# so the top keeps its base layout apart from the patched cone.
ECO_REPAIR = 0

# Hold misses left without the repair round get one delay cell each, in
# front of the failing pin (slack in the library's unit, ps). A pin with
# less setup slack than 1.5 times the cell's slow delay with its wire
# (30 ps, seen on rec_data[758]) is left as it is.
ECO_HOLD_CELL   = BUFx2_ASAP7_75t_R
ECO_HOLD_MARGIN = 0
ECO_HOLD_SETUP  = 45

# The base top already misses hold in sign-off on 104 record pins into
# slices 2, 3 and 5 (-4.4 ps), so the bound leaves room for them.
ECO_HOLD_MOST   = 120

# Pins are picked on the parasitics of the base top's sign-off run,
# one file for every corner, since the router's extraction reads the
# record pins about 2 ps worse.
ECO_HOLD_SPEF ?= $(PROJECT_DIR)/build/signoff/wickham_rtu/parasitics/FF.spef
