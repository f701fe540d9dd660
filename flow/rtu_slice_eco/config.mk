# ------------------------------------------------------------------
# config.mk
# ECO settings of the trace slice, revision 2
# ------------------------------------------------------------------

# The ECO starts from the routed base slice and its netlists. The
# slice's own settings (flow/rtu_slice/config.mk) are in force too.
ECO_BASE_RESULTS ?= $(PROJECT_DIR)/build/flow/rtu_slice/results
ECO_BASE_FILES    = $(addprefix $(ECO_BASE_RESULTS)/,1_synth.v 6_final.odb 6_final.v 6_final.sdc)

# new netlist, from the patched sources with the base settings
ECO_NETLIST = $(RESULTS_DIR)/1_synth.v

ECO_TCL     = $(PROJECT_DIR)/flow/rtu_slice_eco/eco.tcl
ECO_SCRIPTS = $(ECO_TCL) $(PROJECT_DIR)/scripts/eco_cones.py $(PROJECT_DIR)/tools/repair_effort.tcl

# Cell views for the cone patch: pin directions and logic functions.
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ECO_LIBS = $(filter-out $(SRAM_LIB),$(SYNTH_LIB_FILES))

# The flow SDC leaves scan_en free, so that the new shift paths get
# hold repair too.
ECO_SDC = $(SDC_FILE)

# repair round on the extracted layout
ECO_REPAIR = 1

# The repair round mends hold, so no delay cells are placed by pin.
ECO_HOLD_CELL   =
ECO_HOLD_MARGIN = 0
ECO_HOLD_SETUP  = 0
ECO_HOLD_MOST   = 0
ECO_HOLD_SPEF   =
