# ------------------------------------------------------------------
# config.mk
# Flow settings of the trace slice
# ------------------------------------------------------------------

export DESIGN_NAME   = rtu_slice
export PLATFORM      = asap7

# Modules that the slice does not instantiate are read and dropped.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rtu_pkg.sv \
                       $(filter-out %/rtu_pkg.sv %/wickham_rtu.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# The flow's constraints leave scan_en free, so that shift paths get
# hold repair too.
export SDC_FILE      = $(PROJECT_DIR)/constraints/rtu_slice_flow.sdc

# ==================================================================
# Libraries and corners
# ==================================================================

SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SS_LIBS  = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(1)_SS_nldm_2*.lib*))
TT_LIBS  = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(1)_TT_nldm_2*.lib*))

# LVT comes first, so that taps, ties and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(foreach vt,$(ASAP7_USE_VT),$(call SS_LIBS,$(vt))) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)

# DFFHQx4 and the latches have no scan twin, and the x1p and xp cells
# crowd the pins. Flip-flops and clock gates are LVT only.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
                         DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL \
                         SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL \
                         ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# ==================================================================
# Synthesis
# ==================================================================

# Logic may take any Vt. SLVT came to 4% of the cells, far under the
# 35% limit, and the repairs of placement add a few points.
export SYNTH_VT        = LVT RVT SLVT
export SYNTH_LIB_FILES = $(foreach vt,$(SYNTH_VT),$(call SS_LIBS,$(vt))) $(SRAM_LIB)
export SYNTH_DONT_USE  = $(filter-out ICG%,$(DONT_USE_CELLS)) SDF*

# ==================================================================
# Floorplan
# ==================================================================

# Outline: the placed standard cells (taps included) took 5,968 um2.
# At 52% of the core less the SRAMs (8 x 702.24 um2) that is a core of
# 5,968 / 0.52 + 5,618 = 17,095 um2, 130.7 um square, rounded up to
# 131.76 um (61 x 2.16 um). 2.16 um is a whole number of rows (0.27 um)
# and of M4 tracks (0.048 um), so the SRAM pins stay on track. The
# margin of 2.16 um keeps the pins clear of the core's straps and
# leaves 4.32 um between abutted slices.
export DIE_AREA            = 0 0 136.08 136.08
export CORE_AREA           = 2.16 2.16 133.92 133.92

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/cells.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export TAPCELL_TCL         = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(DESIGN_DIR)/pins.tcl

# ==================================================================
# Placement
# ==================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL         = $(DESIGN_DIR)/place.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ==================================================================
# Clock tree
# ==================================================================

# The stock repair after the tree would time the ports against ideal
# clocks: the hook reads the constraints again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(SDC_FILE)
export PRE_CTS_TCL            = $(DESIGN_DIR)/sram_clock.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts.tcl

# The tree is built of SLVT buffers. Picked from the libraries they
# came out RVT, 292 to 305 ps deep, and LVT ones gave 221 to 246 ps,
# against the slice's 200 ps share of insertion delay. The slice keeps
# 40 ps of the 100 ps skew limit and the top 40, between the slices'
# clock pins. With 60 ps the drain's output registers came 50 ps after
# the mean arrival at the port registers, against the port budgets'
# 44.4 ps. Unbounded, the tree builder spends skew on timing.
CTS_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
                  -buf_list {$(CTS_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL

# each SRAM's own leaf buffer behind its clock gate, and the report of
# their clock arrival before hold repair (cts.tcl)
export CTS_SRAM_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_SRAM_REPORT = $(PROJECT_DIR)/scripts/sram_clock_arrival.tcl
export CTS_SRAM_WINDOW = 20

# ==================================================================
# Routing
# ==================================================================

export POST_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/route.tcl

# ==================================================================
# Abstract views
# ==================================================================

# Views for the top: the LEF, and one Liberty view a corner written
# from the flow SDC without its driving cells, derates included.
# Typical serves the top's sign-off. The top mirrors the south row (MX).
export ABSTRACT_CORNERS       = slow fast typical
export ABSTRACT_LIBS_slow     = $(SLOW_LIB_FILES)
export ABSTRACT_LIBS_fast     = $(FAST_LIB_FILES)
export ABSTRACT_LIBS_typical  = $(foreach vt,$(ASAP7_USE_VT),$(call TT_LIBS,$(vt))) $(SRAM_LIB)
export ABSTRACT_SDC_FILE      = $(SDC_FILE)
export ABSTRACT_SYMMETRY      = X

# The placed slice has no tree: its views take the slice's 200 ps
# share of insertion delay and the 40 ps slew of the trial tree.
export ABSTRACT_PLACED_LATENCY    = 200
export ABSTRACT_PLACED_TRANSITION = 40

# ==================================================================
# Checks
# ==================================================================

TIMING_SDC_FILE = $(PROJECT_DIR)/constraints/rtu_slice_func.sdc
CHECK_SDC_FILES = $(SDC_FILE) $(addprefix $(PROJECT_DIR)/constraints/rtu_slice_,func.sdc shift.sdc)
