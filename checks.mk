# ------------------------------------------------------------------
# checks.mk
# Own checks of the targets that sign-off does not measure
# ------------------------------------------------------------------
#
#   make checks                  every check below
#   make check-scan-shift        shift through the slice's chains
#   make check-scan-shift-top    the same for the top's own chains
#   make check-reset-x           no unknown control output after reset
#   make check-slvt-share        SLVT share of each level's cells
#   make check-channels          channels and orientations of the slices
#   make check-utilization       utilization of the placed slice
#   make check-flat-timing       both levels timed flat from their sign-off runs
#   make check-ir-sum            slice and top static drop summed per rail
#   make check-cases             each check on its bad input, which must fail
#
# The checks read the stage databases as they stand and build none.
# A missing database, netlist or tool fails the check.

include $(PROJECT_DIR)/tools/checks.mk

CHECKS_DIR ?= $(PROJECT_DIR)/build/checks
FLOW_HOME  ?= /opt/orfs/flow

# The flow runs of the revision under check: build/flow for the base,
# build/eco/flow for revision 2 (make checks-eco).
CHECK_FLOW_ROOT ?= $(PROJECT_DIR)/build/flow
CHECK_RESULTS    = $(CHECK_FLOW_ROOT)/$(1)/results

# The latest database of a level is the newest stage database, so that
# a later stage left from an earlier run is not taken after a rerun.
CHECK_STAGES := 6_final 5_route 4_cts 3_place 2_floorplan
LATEST_DB     = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(CHECK_STAGES),$(call CHECK_RESULTS,$(1))/$(stage).odb)) /dev/null 2>/dev/null | grep -v '^/dev/null$$'))

# figure lines of a log, then its verdict
# $(1) log, $(2) pattern of the lines to show, $(3) pass line
define show_verdict
	@grep -E '$(2)' $(1) || tail -20 $(1)
	@! grep -q '^exit status' $(1)
	@grep -q '$(3)' $(1)
endef

.PHONY: checks check-scan-shift check-scan-shift-top check-reset-x check-slvt-share \
        check-channels check-utilization check-cases

checks: check-scan-shift check-scan-shift-top check-reset-x check-slvt-share check-channels check-utilization

# ==================================================================
# Scan shift
# ==================================================================

# The final netlist of a level, else one written from its latest database.
# Models of the kit's LVT and SLVT cells are its RVT models renamed.
SCAN_MODELS := $(foreach vt,R L SL,$(CHECKS_DIR)/models/cells_$(vt).v)
SCAN_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(CHECKS_DIR)/models/cells_%.v: $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_*.v)
	@mkdir -p $(@D)
	@test -n "$^" || { echo "scan-shift: FAIL, no cell models in $(SCAN_KIT)"; exit 1; }
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(1) level, $(2) first:last chain, $(3) clock of each chain, $(4)
# netlists to stub, $(5) netlist or empty, $(6) folder
define scan_shift
	@rm -rf $(6)
	@mkdir -p $(6)
	$(if $(5),,$(if $(call LATEST_DB,$(1)),,@echo "scan-shift $(1): FAIL, no database in $(call CHECK_RESULTS,$(1))"; exit 1))
	$(if $(5),,$(call RUN_write_netlist,scan-shift,$(call LATEST_DB,$(1)),$(6)/netlist.v))
	@echo "scan-shift $(1): $(or $(5),netlist of $(notdir $(call LATEST_DB,$(1))))"
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $(or $(5),$(6)/netlist.v) --top $(1) --chains $(2) \
	  --clocks $(sort $(3)) --chain-clocks $(3) $(addprefix --stub ,$(4)) --harness $(6)/harness.sv
	$(call RUN_simulation,scan-shift,$(6),scan_shift_tb,$(6)/harness.sv $(PROJECT_DIR)/scripts/scan_shift_tb.sv \
	  $(or $(5),$(6)/netlist.v) $(PROJECT_DIR)/tb/models/fakeram_256x64.sv,$(SCAN_MODELS),1)
	$(call show_verdict,$(6)/simulation.log,^(chain|scan-shift),^scan-shift: PASS)
endef

SCAN_NETLIST     ?= $(wildcard $(call CHECK_RESULTS,rtu_slice)/6_final.v)
SCAN_TOP_NETLIST ?= $(wildcard $(call CHECK_RESULTS,wickham_rtu)/6_final.v)
SCAN_SLICE_STUB  ?= $(or $(SCAN_NETLIST),$(CHECKS_DIR)/scan_rtu_slice/netlist.v)

check-scan-shift: $(SCAN_MODELS)
	$(call scan_shift,rtu_slice,0:3,clk_trace clk_trace clk_trace clk_trace,,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_rtu_slice)

# The top's chains hold its own registers alone, so the slices are
# stubs. Each clock shifts its own chain.
check-scan-shift-top: $(SCAN_MODELS)
	@test -f $(SCAN_SLICE_STUB) || { echo "scan-shift wickham_rtu: FAIL, no slice netlist for the stubs"; exit 1; }
	$(call scan_shift,wickham_rtu,32:33,clk_trace clk_fabric,$(SCAN_SLICE_STUB),$(SCAN_TOP_NETLIST),$(CHECKS_DIR)/scan_wickham_rtu)

# ==================================================================
# Unknown outputs after reset
# ==================================================================

RESET_X_RTL ?= $(PROJECT_DIR)/rtl
RESET_X_DIR ?= $(CHECKS_DIR)/reset_x

check-reset-x:
	@rm -rf $(RESET_X_DIR)
	@mkdir -p $(RESET_X_DIR)
	@test -f $(RESET_X_RTL)/wickham_rtu.sv || { echo "reset-x: FAIL, no RTL in $(RESET_X_RTL)"; exit 1; }
	$(call RUN_simulation,reset-x,$(RESET_X_DIR),reset_x_tb,$(RESET_X_RTL)/rtu_pkg.sv \
	  $(filter-out %/rtu_pkg.sv,$(sort $(wildcard $(RESET_X_RTL)/*.sv))) \
	  $(wildcard $(PROJECT_DIR)/tb/models/*.sv) $(PROJECT_DIR)/scripts/reset_x_tb.sv,,0)
	$(call show_verdict,$(RESET_X_DIR)/simulation.log,^reset-x|is unknown,^reset-x: PASS)

# ==================================================================
# SLVT share
# ==================================================================

SLVT_LIMIT  ?= 35
SLVT_LEVELS ?= rtu_slice wickham_rtu

# $(1) level
define slvt_share
	@test -n "$(call LATEST_DB,$(1))" || { echo "slvt-share $(1): FAIL, no database in $(call CHECK_RESULTS,$(1))"; exit 1; }
	$(call RUN_layout_script,slvt-share,$(PROJECT_DIR)/scripts/check_slvt_share.tcl,$(CHECKS_DIR)/slvt_share_$(1).log,\
	  FLOW_DB=$(call LATEST_DB,$(1)) SLVT_LIMIT=$(SLVT_LIMIT) CHECK_LEVEL=$(1))

endef

define slvt_verdict
	$(call show_verdict,$(CHECKS_DIR)/slvt_share_$(1).log,^slvt-share,^slvt-share $(1): PASS)

endef

# Every level is measured before the verdict.
check-slvt-share:
	@mkdir -p $(CHECKS_DIR)
	$(foreach level,$(SLVT_LEVELS),$(call slvt_share,$(level)))
	$(foreach level,$(SLVT_LEVELS),$(call slvt_verdict,$(level)))

# ==================================================================
# Channels between slices
# ==================================================================

CHANNEL_LIMIT ?= 12
CHANNELS_DB   ?= $(call LATEST_DB,wickham_rtu)

check-channels:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(CHANNELS_DB)" -a -f "$(CHANNELS_DB)" || { echo "channels: FAIL, no top database"; exit 1; }
	$(call RUN_layout_script,channels,$(PROJECT_DIR)/scripts/check_channels.tcl,$(CHECKS_DIR)/channels.log,\
	  FLOW_DB=$(CHANNELS_DB) CHANNEL_LIMIT=$(CHANNEL_LIMIT))
	$(call show_verdict,$(CHECKS_DIR)/channels.log,^(north|south|channels),^channels: PASS)

# ==================================================================
# Slice utilization
# ==================================================================

# The specification sizes the outline from the placed cell area, so
# the placed slice is held to its 52%, within 2 points. The tree, the
# hold buffers and later repair come on top of that and are reported
# by the same script on the final database.
UTILIZATION_TARGET ?= 52
UTILIZATION_MARGIN ?= 2
UTILIZATION_DB     ?= $(call CHECK_RESULTS,rtu_slice)/3_place.odb

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(UTILIZATION_DB) || { echo "utilization: FAIL, no database $(UTILIZATION_DB)"; exit 1; }
	$(call RUN_layout_script,utilization,$(PROJECT_DIR)/scripts/check_utilization.tcl,$(CHECKS_DIR)/utilization.log,\
	  FLOW_DB=$(UTILIZATION_DB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  UTILIZATION_MARGIN=$(UTILIZATION_MARGIN) CHECK_LEVEL=rtu_slice)
	$(call show_verdict,$(CHECKS_DIR)/utilization.log,^utilization,^utilization rtu_slice: PASS)

# ==================================================================
# Bad inputs
# ==================================================================

# Each case runs a check on a bad input in build/checks/cases and
# passes only when that check fails with its own verdict line.
CASES_DIR  := $(CHECKS_DIR)/cases
CHECK_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(1) case name, $(2) make arguments, $(3) expected line
define expect_failure
	@echo "case $(1): expecting '$(3)'"
	@if $(CHECK_MAKE) $(2) > $(CASES_DIR)/$(1).log 2>&1; then \
	  echo "case $(1): FAIL, the check passed"; exit 1; fi
	@grep -E '$(3)' $(CASES_DIR)/$(1).log | head -4
	@grep -qE '$(3)' $(CASES_DIR)/$(1).log || { tail -5 $(CASES_DIR)/$(1).log; echo "case $(1): FAIL, failed for another reason"; exit 1; }
	@echo "case $(1): check failed as it must"

endef

# $(1) original, $(2) edited copy
define require_change
	@! cmp -s $(1) $(2) || { echo "case on $(notdir $(2)): FAIL, the edit changed nothing"; exit 1; }
endef

check-cases: $(SCAN_MODELS)
	@rm -rf $(CASES_DIR)
	@mkdir -p $(CASES_DIR)/scan $(CASES_DIR)/reset_x $(CASES_DIR)/channels
	@test -f "$(SCAN_NETLIST)" || { echo "cases: FAIL, no final slice netlist"; exit 1; }

# scan enable held low at one flip-flop, and a scan input cut
	sed -f $(PROJECT_DIR)/tests/cases/scan_shift_enable_low.sed $(SCAN_NETLIST) > $(CASES_DIR)/scan/enable_low.v
	$(call require_change,$(SCAN_NETLIST),$(CASES_DIR)/scan/enable_low.v)
	$(call expect_failure,scan_enable_low,check-scan-shift SCAN_NETLIST=$(CASES_DIR)/scan/enable_low.v \
	  CHECKS_DIR=$(CASES_DIR)/scan/enable_low,^scan-shift: FAIL)
	sed -f $(PROJECT_DIR)/tests/cases/scan_shift_cut_input.sed $(SCAN_NETLIST) > $(CASES_DIR)/scan/cut_input.v
	$(call require_change,$(SCAN_NETLIST),$(CASES_DIR)/scan/cut_input.v)
	$(call expect_failure,scan_cut_input,check-scan-shift SCAN_NETLIST=$(CASES_DIR)/scan/cut_input.v \
	  CHECKS_DIR=$(CASES_DIR)/scan/cut_input,^scan-shift: FAIL)

# a register of the fabric clock in the top's trace-clock chain
	$(call RUN_write_netlist,scan-shift,$(call LATEST_DB,wickham_rtu),$(CASES_DIR)/scan/top.v)
	sed -f $(PROJECT_DIR)/tests/cases/scan_shift_top_mixed_clock.sed $(CASES_DIR)/scan/top.v > $(CASES_DIR)/scan/top_mixed_clock.v
	$(call require_change,$(CASES_DIR)/scan/top.v,$(CASES_DIR)/scan/top_mixed_clock.v)
	$(call expect_failure,scan_top_mixed_clock,check-scan-shift-top SCAN_TOP_NETLIST=$(CASES_DIR)/scan/top_mixed_clock.v \
	  CHECKS_DIR=$(CASES_DIR)/scan/top_mixed_clock,^scan-shift: FAIL)

# a control register without reset
	cp -r $(PROJECT_DIR)/rtl $(CASES_DIR)/reset_x/rtl
	patch -s -p1 -d $(CASES_DIR)/reset_x < $(PROJECT_DIR)/tests/cases/reset_x_halt_state.patch
	$(call expect_failure,reset_x_halt_state,check-reset-x RESET_X_RTL=$(CASES_DIR)/reset_x/rtl \
	  RESET_X_DIR=$(CASES_DIR)/reset_x/run,^reset-x: FAIL. control outputs unknown)

# a limit under the slice's share
	$(call expect_failure,slvt_limit,check-slvt-share SLVT_LEVELS=rtu_slice SLVT_LIMIT=3 \
	  CHECKS_DIR=$(CASES_DIR)/slvt,^slvt-share rtu_slice: FAIL)

# a slice moved east and one unmirrored
	test -n "$(CHANNELS_DB)"
	$(call RUN_layout_script,channels,$(PROJECT_DIR)/tests/cases/channels_moved_slice.tcl,$(CASES_DIR)/channels/edit.log,\
	  CASE_DB_IN=$(CHANNELS_DB) CASE_DB_OUT=$(CASES_DIR)/channels/moved.odb)
	@! grep -q '^exit status' $(CASES_DIR)/channels/edit.log
	$(call expect_failure,channels_moved_slice,check-channels CHANNELS_DB=$(CASES_DIR)/channels/moved.odb \
	  CHECKS_DIR=$(CASES_DIR)/channels,^channels: FAIL)

# a target far under the final figure
	$(call expect_failure,utilization_target,check-utilization UTILIZATION_TARGET=45 \
	  CHECKS_DIR=$(CASES_DIR)/utilization,^utilization rtu_slice: FAIL)

# a top drop that passes its own share but not the sum
	$(call expect_failure,ir_sum_top_over,check-ir-sum IR_SUM_TOP=$(PROJECT_DIR)/tests/cases/ir_sum_top_over.json \
	  CHECKS_DIR=$(CASES_DIR)/ir_sum,^ir-sum: FAIL)

# a slice whose wires are twenty times as resistive
	@mkdir -p $(CASES_DIR)/flat/slice/layout $(CASES_DIR)/flat/slice/parasitics
	@test -f $(FLAT_SLICE)/layout/final.v || { echo "cases: FAIL, no slice sign-off netlist"; exit 1; }
	ln -sf $(FLAT_SLICE)/layout/final.v $(CASES_DIR)/flat/slice/layout/final.v
	for corner in SS FF; do \
	  awk -f $(PROJECT_DIR)/tests/cases/flat_timing_resistive_slice.awk $(FLAT_SLICE)/parasitics/$$corner.spef \
	    > $(CASES_DIR)/flat/slice/parasitics/$$corner.spef; \
	done
	$(call require_change,$(FLAT_SLICE)/parasitics/SS.spef,$(CASES_DIR)/flat/slice/parasitics/SS.spef)
	$(call expect_failure,flat_resistive_slice,check-flat-timing FLAT_SLICE=$(CASES_DIR)/flat/slice \
	  CHECKS_DIR=$(CASES_DIR)/flat,^flat-timing func_SS: FAIL)

# ==================================================================
# Flat timing
# ==================================================================

# Both levels' final netlists and parasitics as their sign-off runs
# extracted them, every mode at the slow and the fast corner.
FLAT_TOP   ?= $(PROJECT_DIR)/build/signoff/wickham_rtu
FLAT_SLICE ?= $(PROJECT_DIR)/build/signoff/rtu_slice
FLAT_DIR   := $(CHECKS_DIR)/flat
NLDM_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LIBS   = $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(NLDM_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
              $(NLDM_DIR)/fakeram_256x64.lib

.PHONY: check-flat-timing
checks: check-flat-timing

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for file in $(FLAT_TOP)/layout/final.v $(FLAT_SLICE)/layout/final.v; do \
	  test -f $$file || { echo "flat-timing: FAIL, $$file is missing"; exit 1; }; \
	done
	$(call RUN_flat_timing,func,SS,$(call FLAT_LIBS,SS),$(FLAT_DIR)/func_SS)
	$(call RUN_flat_timing,func,FF,$(call FLAT_LIBS,FF),$(FLAT_DIR)/func_FF)
	$(call RUN_flat_timing,shift,SS,$(call FLAT_LIBS,SS),$(FLAT_DIR)/shift_SS)
	$(call RUN_flat_timing,shift,FF,$(call FLAT_LIBS,FF),$(FLAT_DIR)/shift_FF)
	@grep -hE '^flat' $(FLAT_DIR)/func_SS.log $(FLAT_DIR)/func_FF.log $(FLAT_DIR)/shift_SS.log $(FLAT_DIR)/shift_FF.log
	@! grep -q '^exit status' $(FLAT_DIR)/func_SS.log $(FLAT_DIR)/func_FF.log $(FLAT_DIR)/shift_SS.log $(FLAT_DIR)/shift_FF.log

# ==================================================================
# Static drop per rail
# ==================================================================

# The slice's drop and the top's add up on every rail, and each rail
# must stay within the 3% limit of the specification's power section.
IR_SUM_SLICE ?= $(PROJECT_DIR)/build/signoff/rtu_slice/report.json
IR_SUM_TOP   ?= $(PROJECT_DIR)/build/signoff/wickham_rtu/report.json
IR_SUM_LIMIT ?= 3

.PHONY: check-ir-sum
checks: check-ir-sum

check-ir-sum:
	@mkdir -p $(CHECKS_DIR)
	$(PROJECT_DIR)/scripts/ir_sum.py $(IR_SUM_SLICE) $(IR_SUM_TOP) $(IR_SUM_LIMIT) | tee $(CHECKS_DIR)/ir_sum.log
