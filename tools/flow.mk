# ------------------------------------------------------------------
# flow.mk
# Tool recipes of the flow stages and checks
# ------------------------------------------------------------------
#
# Synthesis is gatesyn with tools/synth.tcl. Place and route is
# OpenROAD-flow-scripts run with laypnr as its OpenROAD and the
# synthesized netlist as SYNTH_NETLIST_FILES. Equivalence is eqcheck.
# Pictures use openroad, since laypnr draws none.

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE   := $(shell command -v laypnr)
EQ_EXE    := $(shell command -v eqcheck)
VIEW_EXE  := $(shell command -v openroad)

# a missing tool stops the build rather than skipping its step
$(foreach tool,gatesyn laypnr eqcheck openroad,$(if $(shell command -v $(tool)),,$(error $(tool) is not on PATH)))

LOG_DIR := $(BUILD_DIR)/logs

# constraints source the sign-off SDC procedures from here
SDC_PROC_DIR := /opt/signoff

# The flow's own date checks are bypassed: each stage runs its do-
# targets, and the hash stamps of the Makefile decide what runs.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(BUILD_DIR) \
	RESULTS_DIR=$(RESULTS_DIR) \
	LOG_DIR=$(LOG_DIR) \
	REPORTS_DIR=$(BUILD_DIR)/reports \
	OBJECTS_DIR=$(BUILD_DIR)/objects \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(BUILD_DIR)/synth/$(DESIGN_NAME).v \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# one script in the flow's environment, with its log in logs/
ORFS_RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(2)

# ==================================================================
# Synthesis
# ==================================================================

STAGE_FILES_synth := $(PROJECT_DIR)/tools/synth.tcl

define RUN_synth
	rm -rf $(BUILD_DIR)/synth
	mkdir -p $(BUILD_DIR)/synth $(LOG_DIR)
	DESIGN_NAME=$(DESIGN_NAME) \
	SYNTH_DIR=$(BUILD_DIR)/synth \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC_DIR=$(SDC_PROC_DIR) \
	$(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl > $(LOG_DIR)/1_1_synth.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/1_1_synth.log; exit 1; }
	grep -E '^(Note: \[FLOW-04[06]\]|Warning|Error)' $(LOG_DIR)/1_1_synth.log || true
	$(ORFS) do-yosys do-1_synth
	cp $(BUILD_DIR)/synth/$(DESIGN_NAME).v $(RESULTS_DIR)/1_synth.v
endef

# ==================================================================
# Place and route
# ==================================================================

RUN_floorplan = $(ORFS) do-floorplan
RUN_place     = $(ORFS) do-place
RUN_cts       = $(ORFS) do-cts
RUN_route     = $(ORFS) do-route

define RUN_final
	$(ORFS) do-finish
	$(ORFS) do-gds
endef

define RUN_placed_def
	$(call ORFS_RUN,3_place_def,$(PROJECT_DIR)/scripts/write_def.tcl) \
	  FLOW_DB=$(RESULTS_DIR)/3_place.odb FLOW_DEF=$(RESULTS_DIR)/3_place.def
endef

# ==================================================================
# Abstract views
# ==================================================================

# The views come from the flow SDC without its driving cells, since a
# driving cell on the clock port goes into every arc. The derates stay,
# so that the setup and hold arcs of the inputs carry the on-chip
# variation of the block's own clock and data paths, which the level
# above does not derate. Each corner is written in a session of its own.
# $(1) stage database, $(2) views folder, $(3) 1 behind a built tree,
# $(4) parasitics or empty
define RUN_views
	rm -rf $(2)
	mkdir -p $(2) $(LOG_DIR)
	grep -Ev '^\s*set_driving_cell\b' $(ABSTRACT_SDC_FILE) > $(2)/$(DESIGN_NAME).sdc
	grep -q create_clock $(2)/$(DESIGN_NAME).sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  $(call ORFS_RUN,views_$(notdir $(2))_$$corner,$(PROJECT_DIR)/scripts/write_views.tcl) \
	    VIEW_CORNER=$$corner VIEW_DIR=$(2) VIEW_SDC=$(2)/$(DESIGN_NAME).sdc \
	    VIEW_LATENCY=$(ABSTRACT_PLACED_LATENCY) VIEW_TRANSITION=$(ABSTRACT_PLACED_TRANSITION) \
	    FLOW_DB=$(RESULTS_DIR)/$(1).odb FLOW_TREE=$(3) FLOW_SPEF=$(4) || exit 1; \
	done
	for view in $(2)/$(DESIGN_NAME).lef $(foreach corner,$(ABSTRACT_CORNERS),$(2)/$(DESIGN_NAME)_$(corner).lib); do \
	  test -s $$view || { echo "views: $$view was not written"; exit 1; }; \
	done
endef

STAGE_FILES_abstract        := $(PROJECT_DIR)/scripts/write_views.tcl
STAGE_FILES_abstract-placed := $(PROJECT_DIR)/scripts/write_views.tcl

RUN_abstract        = $(call RUN_views,6_final,$(VIEWS_DIR),1,$(RESULTS_DIR)/6_final.spef)
RUN_abstract-placed = $(call RUN_views,3_place,$(VIEWS_DIR)_placed,0,)

# ==================================================================
# Checks
# ==================================================================

# The timer only warns of SDC names that match nothing (STA-0363 to
# STA-0368, "not found") and of exceptions left with an empty list
# ("does nothing: one of its lists is empty"), so the log of each mode
# is searched for them.
CHECK_DB ?= $(RESULTS_DIR)/3_place.odb

define RUN_check_flow
	for sdc in $(CHECK_SDC_FILES); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(call ORFS_RUN,check_flow_$$mode,$(PROJECT_DIR)/scripts/check_flow.tcl) \
	    FLOW_DB=$(CHECK_DB) FLOW_SDC=$$sdc || exit 1; \
	  if grep -E 'STA-036[3-8]|lists is empty' $(LOG_DIR)/check_flow_$$mode.log; then \
	    echo "check_flow: $$sdc names objects that do not exist"; exit 1; \
	  fi; \
	done
endef

CHECK_FLOORPLAN_SCRIPT ?= $(PROJECT_DIR)/scripts/check_floorplan.tcl

define RUN_check_floorplan
	$(call ORFS_RUN,check_floorplan,$(CHECK_FLOORPLAN_SCRIPT)) \
	  FLOW_DB=$(CHECK_DB)
endef

# $(1) stage database, $(2) 1 behind a built clock tree, $(3) 1 when
# routed, $(4) parasitics or empty. TIMING_CORNER is slow or fast.
TIMING_CORNER ?= slow

define RUN_report_timing
	$(call ORFS_RUN,$(1)_timing_$(TIMING_CORNER),$(PROJECT_DIR)/scripts/report_timing.tcl) \
	  FLOW_DB=$(RESULTS_DIR)/$(1).odb FLOW_SDC=$(TIMING_SDC_FILE) FLOW_TREE=$(2) \
	  FLOW_CORNER=$(TIMING_CORNER) FLOW_ROUTED=$(or $(3),0) FLOW_SPEF=$(4)
	grep -E '^(summary|worst slack|tns)' $(LOG_DIR)/$(1)_timing_$(TIMING_CORNER).log
endef

# Pictures need the kit's LEF, which the flow's environment gives.
# $(1) stage stem of the DEF
define RUN_image
	mkdir -p $(LOG_DIR)
	rm -f $(RESULTS_DIR)/$(1).png
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_LOG_NAME_STEM=image_$(1) \
	  RUN_SCRIPT=$(PROJECT_DIR)/scripts/save_image.tcl OPENROAD_EXE=$(VIEW_EXE) \
	  FLOW_DEF=$(RESULTS_DIR)/$(1).def FLOW_IMAGE=$(RESULTS_DIR)/$(1).png
	test -s $(RESULTS_DIR)/$(1).png
endef

# ==================================================================
# Equivalence
# ==================================================================

# eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the resolved build folder with its inputs in in/.
EQ_DIR   = $(realpath $(BUILD_DIR))/eqcheck
EQ_LIBS  = $(SLOW_LIB_FILES)
EQ_LIB_LIST = $(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))
EQ_PORTS = scan_out

define RUN_equivalence
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call ORFS_RUN,eq_netlist,$(PROJECT_DIR)/scripts/write_netlist.tcl) \
	  FLOW_DB=$(RESULTS_DIR)/3_place.odb FLOW_NETLIST=$(EQ_DIR)/in/placed.v
	python3 $(PROJECT_DIR)/scripts/remove_ports.py $(EQ_PORTS) < $(EQ_DIR)/in/placed.v > $(EQ_DIR)/in/net.v
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQ_LIBS)) \
	  --remove-port $(EQ_PORTS) -o $(EQ_DIR)/in/ref.v $(VERILOG_FILES) > $(LOG_DIR)/eq_ref.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/eq_ref.log; exit 1; }
	cp -r $(BUILD_DIR)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' \
	    -e "s|@LIBS@|$(EQ_LIB_LIST)|" \
	    -e 's|@THREADS@|$(NUM_CORES)|' \
	    $(PROJECT_DIR)/tools/eqcheck.job > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_EXE) --config job.yaml > $(LOG_DIR)/eqcheck.log 2>&1; \
	  status=$$?; tail -15 $(LOG_DIR)/eqcheck.log; \
	  test $$status -eq 0 || { echo "eqcheck: exit $$status, not proved equivalent"; exit 1; }
endef

comma := ,
space := $(subst ,, )
