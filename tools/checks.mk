# ------------------------------------------------------------------
# checks.mk
# Tool recipes of the project's own checks
# ------------------------------------------------------------------
#
# Databases are read by laypnr, netlists are written by it, and the
# simulations run in poppy. A missing tool fails the check that needs
# it, not the reading of the Makefile. Each recipe writes its log and
# appends the tool's exit status to it when that is not 0.

CHECK_THREADS ?= 4

CHECK_PNR_EXE := $(shell command -v laypnr)
CHECK_SIM_EXE := $(shell command -v poppy)

# $(1) check name, $(2) tool path
define require_tool
	@test -n "$(2)" || { echo "$(1): FAIL, a tool of this check is not on PATH"; exit 1; }
endef

# ==================================================================
# Layout scripts
# ==================================================================

# $(1) check name, $(2) Tcl script, $(3) log, $(4) settings
define RUN_layout_script
	$(call require_tool,$(1),$(CHECK_PNR_EXE))
	$(4) $(CHECK_PNR_EXE) -threads $(CHECK_THREADS) -exit $(2) > $(3) 2>&1 \
	  || echo "exit status $$?" >> $(3)
endef

# Physical cells are left out, as for the equivalence check.
# $(1) check name, $(2) database, $(3) netlist to write
define RUN_write_netlist
	$(call require_tool,$(1),$(CHECK_PNR_EXE))
	mkdir -p $(dir $(3))
	FLOW_DB=$(2) FLOW_NETLIST=$(3) REMOVE_CELLS_FOR_LEC="TAPCELL* FILLER* DECAP*" \
	  $(CHECK_PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_DIR)/scripts/write_netlist.tcl \
	  > $(3).log 2>&1 || { tail -5 $(3).log; echo "$(1): FAIL, no netlist from $(2)"; exit 1; }
endef

# ==================================================================
# Simulation
# ==================================================================

# Netlists run from X with zero delays and their timing checks off.
# $(1) check name, $(2) folder, $(3) testbench top, $(4) sources,
# $(5) cell libraries, never tops, $(6) 1 for a netlist
define RUN_simulation
	$(call require_tool,$(1),$(CHECK_SIM_EXE))
	cd $(2) && $(CHECK_SIM_EXE) sim $(4) $(addprefix -v ,$(5)) --top $(3) \
	  $(if $(filter 1,$(6)),-nospecify) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  > $(2)/simulation.log 2>&1 || echo "exit status $$?" >> $(2)/simulation.log
endef

# ==================================================================
# Flat timing
# ==================================================================

# $(1) mode, $(2) corner, $(3) libraries, $(4) report stem
define RUN_flat_timing
	$(call require_tool,flat-timing,$(CHECK_PNR_EXE))
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(3)" FLAT_REPORT=$(4) \
	FLAT_SDC=$(PROJECT_DIR)/constraints/wickham_rtu_$(1).sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$(2).spef \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE)/parasitics/$(2).spef \
	FLAT_INSERTION_LIMIT=595 FLAT_SKEW_LIMIT=100 \
	  $(CHECK_PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl \
	  > $(4).log 2>&1 || echo "exit status $$?" >> $(4).log
endef
