# ------------------------------------------------------------------
# config.mk
# Flow settings of the top level
# ------------------------------------------------------------------

export DESIGN_NAME   = wickham_rtu
export PLATFORM      = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/rtu_pkg.sv \
                       $(filter-out %/rtu_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# scan_en is left free here and in the shift sign-off mode, and held
# at 0 in the functional one
export SDC_FILE      = $(PROJECT_DIR)/constraints/wickham_rtu_flow.sdc

# ==================================================================
# Hardened slice
# ==================================================================

# The slice's views come from its own flow: those of the final slice
# once they exist, else those of the placed one (SLICE_VIEW_STAGE =
# final or placed). SLICE_VIEWS may name another folder with the same
# files.
FLOW_BLOCKS       = rtu_slice
SLICE_BUILD       = $(PROJECT_DIR)/build/flow/rtu_slice
SLICE_VIEW_STAGE ?= $(if $(wildcard $(SLICE_BUILD)/views/rtu_slice.lef),final,placed)
FLOW_BLOCK_STAGE  = $(if $(filter placed,$(SLICE_VIEW_STAGE)),abstract-placed,abstract)
SLICE_VIEWS      ?= $(SLICE_BUILD)/$(if $(filter placed,$(SLICE_VIEW_STAGE)),views_placed,views)
SLICE_LEF       = $(SLICE_VIEWS)/rtu_slice.lef
SLICE_SLOW_LIB  = $(SLICE_VIEWS)/rtu_slice_slow.lib
SLICE_FAST_LIB  = $(SLICE_VIEWS)/rtu_slice_fast.lib
SLICE_TYPICAL_LIB = $(SLICE_VIEWS)/rtu_slice_typical.lib

# ==================================================================
# Libraries and corners
# ==================================================================

SS_LIBS   = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(1)_SS_nldm_2*.lib*))
TT_LIBS   = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(1)_TT_nldm_2*.lib*))

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(foreach vt,$(ASAP7_USE_VT),$(call SS_LIBS,$(vt))) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
export ADDITIONAL_LEFS  = $(SLICE_LEF)
export ADDITIONAL_LIBS  = $(SLICE_SLOW_LIB)

# the routed slice's own GDS goes into the top's
export ADDITIONAL_GDS   = $(SLICE_BUILD)/results/6_final.gds

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd pins. Scan
# flops and clock gates are LVT, as the clock tree, once swapped in.
DONT_USE_LIBRARY        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*
export DONT_USE_CELLS   = $(DONT_USE_LIBRARY) \
                          DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL \
                          SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL \
                          ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# ==================================================================
# Synthesis
# ==================================================================

# The slice's Liberty view stands for its RTL, so the slices stay
# instances. It comes last, because the first library sets the units.
export SYNTH_VT        = LVT RVT SLVT
export SYNTH_LIB_FILES = $(foreach vt,$(SYNTH_VT),$(call SS_LIBS,$(vt))) $(SLICE_SLOW_LIB)
export SYNTH_DONT_USE  = $(DONT_USE_LIBRARY) SDF*

# ==================================================================
# Floorplan
# ==================================================================

# The die, the core and the slice places follow from the slice outline
# (geometry.tcl), so die.tcl sets DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL    = $(DESIGN_DIR)/die.tcl
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/pins.tcl
export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl

# Rows stop 2.16 um short of the slices, which leaves the channels
# between slices without rows and keeps the halo clear for their pins.
# The macro placer gets no halo of its own: with one, it blocked the
# whole band beside the east slices and pushed their port buffers 40
# um west.
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16
export MACRO_PLACE_HALO     = 0 0

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ==================================================================
# Placement
# ==================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The west column keeps its own logic (west.tcl), and ports are
# buffered after global placement, at their pins (ports.tcl).
export PRE_GLOBAL_PLACE_TCL   = $(DESIGN_DIR)/west.tcl
export DONT_BUFFER_PORTS      = 1
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/ports.tcl

# files that the hooks source, for the stamps of their stages
STAGE_FILES_floorplan = $(DESIGN_DIR)/geometry.tcl $(PROJECT_DIR)/tools/net_layers.tcl
STAGE_FILES_place     = $(DESIGN_DIR)/geometry.tcl $(PROJECT_DIR)/tools/port_buffers.tcl
STAGE_FILES_cts       = $(DESIGN_DIR)/scan.tcl

# ==================================================================
# Clock tree
# ==================================================================

# The stock repair after the tree would time the ports against ideal
# clocks: the hook reads the constraints again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(SDC_FILE)
export POST_CTS_TCL           = $(DESIGN_DIR)/cts.tcl

# SLVT buffers, as in the slice: picked from the libraries they came
# out RVT, 395 to 636 ps deep with 241 ps of skew. The top keeps 40 ps
# of the 100 ps skew limit, the slices 60.
#
# Leaves are held to 16 sinks within 18 um, which keeps the slew at
# the registers at 36 ps (slow corner, estimated) against 46 ps with
# up to 34 sinks a leaf, and their short wires read alike before and
# after routing. About 800 leaves in place of 250 cost some 550 cells.
CTS_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 18 \
                  -buf_list {$(CTS_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL

# ==================================================================
# Routing
# ==================================================================

# The stock repair at global route is left out, and the hook repairs
# timing alone (CTS_SDC_FILE names its constraints too). Its design
# repair buffered 4,157 nets along the spine for sharper edges against
# coupling, which no limit asks for: 4,209 buffers, and 784 hold
# buffers behind them, took the top from 29,474 to 34,178 cells, over
# its ceiling of 30,000.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/route.tcl

# ==================================================================
# Final
# ==================================================================

export PRE_FINAL_REPORT_TCL    = $(DESIGN_DIR)/final.tcl

# ==================================================================
# Abstract views
# ==================================================================

# Views for the chip, written as the slice's are: the LEF, and one
# Liberty view a corner from the flow SDC without its driving cells,
# derates included. Each corner reads the slice's view of the same
# corner.
export ABSTRACT_CORNERS       = slow fast typical
export ABSTRACT_LIBS_slow     = $(SLOW_LIB_FILES)
export ABSTRACT_LIBS_fast     = $(FAST_LIB_FILES)
export ABSTRACT_LIBS_typical  = $(foreach vt,$(ASAP7_USE_VT),$(call TT_LIBS,$(vt))) $(SLICE_TYPICAL_LIB)
export ABSTRACT_SDC_FILE      = $(SDC_FILE)
export ABSTRACT_SYMMETRY      = X Y

# ==================================================================
# Checks
# ==================================================================

TIMING_SDC_FILE = $(PROJECT_DIR)/constraints/wickham_rtu_func.sdc
CHECK_SDC_FILES = $(PROJECT_DIR)/constraints/wickham_rtu_func.sdc \
                  $(PROJECT_DIR)/constraints/wickham_rtu_shift.sdc
EQ_LIB_FILES    = $(SYNTH_LIB_FILES)
