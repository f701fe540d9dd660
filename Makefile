# ------------------------------------------------------------------
# Makefile
# Implementation flow of every level
# ------------------------------------------------------------------
#
#   make [DESIGN=rtu_slice|wickham_rtu] synth|floorplan|place|cts|route|final|abstract
#   make [DESIGN=..] check-flow|check-floorplan|equivalence|report-timing|image|signoff-early
#   make ci-flow
#
# A stage runs again when the record of its inputs changes: the
# settings of flow/$(DESIGN)/config.mk that belong to the stage, the
# content of the project files that they name, and the database of the
# stage before. Each stage keeps its database in build/flow/$(DESIGN)/results.
# A level that holds hardened blocks names them in FLOW_BLOCKS of its
# config.mk, and their abstract views are built before its synthesis.

DESIGN      ?= rtu_slice
NUM_CORES   ?= 8

PROJECT_DIR := $(CURDIR)
DESIGN_DIR  := $(PROJECT_DIR)/flow/$(DESIGN)
DESIGN_CONFIG := $(DESIGN_DIR)/config.mk
BUILD_DIR   := $(PROJECT_DIR)/build/flow/$(DESIGN)
RESULTS_DIR := $(BUILD_DIR)/results
STAMP_DIR   := $(BUILD_DIR)/stamps

export PROJECT_DIR DESIGN_DIR NUM_CORES

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ==================================================================
# Level settings and tool recipes
# ==================================================================

include $(DESIGN_CONFIG)
include $(PROJECT_DIR)/tools/flow.mk

# ==================================================================
# Stages
# ==================================================================

STAGES := synth floorplan place cts route final abstract

PREVIOUS_floorplan := synth
PREVIOUS_place     := floorplan
PREVIOUS_cts       := place
PREVIOUS_route     := cts
PREVIOUS_final     := route
PREVIOUS_abstract  := final

# what the next stage reads
PRODUCT_synth     := $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.sdc
PRODUCT_floorplan := $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.sdc
PRODUCT_place     := $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.sdc
PRODUCT_cts       := $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.sdc
PRODUCT_route     := $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.sdc
PRODUCT_final     := $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds
PRODUCT_abstract  := $(RESULTS_DIR)/$(DESIGN_NAME).lef $(RESULTS_DIR)/$(DESIGN_NAME)_slow.lib \
                     $(RESULTS_DIR)/$(DESIGN_NAME)_fast.lib

# a level with hardened blocks builds their views first
BLOCK_STAMPS := $(foreach block,$(FLOW_BLOCKS),$(PROJECT_DIR)/build/flow/$(block)/stamps/abstract.done)

define stage_rules
$(STAMP_DIR)/$(1).inputs: $(if $(PREVIOUS_$(1)),$(STAMP_DIR)/$(PREVIOUS_$(1)).done) $(if $(filter synth,$(1)),$(BLOCK_STAMPS)) FORCE
	@mkdir -p $$(@D)
	@for product in $(PRODUCT_$(1)); do test -f $$$$product || rm -f $(STAMP_DIR)/$(1).done; done
	@$(PROJECT_DIR)/scripts/flow_inputs.py $(1) $(DESIGN_CONFIG) $(PRODUCT_$(PREVIOUS_$(1))) $(STAGE_FILES_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(DESIGN) $(1): inputs changed"; fi

$(STAMP_DIR)/$(1).done: $(STAMP_DIR)/$(1).inputs
	@echo "$(DESIGN) $(1): running"
	$$(RUN_$(1))
	@touch $$@

.PHONY: $(1)
$(1): $(STAMP_DIR)/$(1).done
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

$(PROJECT_DIR)/build/flow/%/stamps/abstract.done: FORCE
	$(MAKE) --no-print-directory DESIGN=$* abstract

# ==================================================================
# Checks and views
# ==================================================================

# placed layout as DEF, for pictures and the early sign-off run
.PHONY: placed-def
placed-def: $(RESULTS_DIR)/3_place.def

$(RESULTS_DIR)/3_place.def: $(STAMP_DIR)/place.done
	$(RUN_placed_def)

.PHONY: check-flow
check-flow: $(STAMP_DIR)/place.done
	$(RUN_check_flow)

.PHONY: check-floorplan
check-floorplan: $(STAMP_DIR)/place.done
	$(RUN_check_floorplan)

.PHONY: equivalence
equivalence: $(STAMP_DIR)/place.done
	$(RUN_equivalence)

.PHONY: report-timing report-timing-cts
report-timing: $(STAMP_DIR)/place.done
	$(call RUN_report_timing,3_place,0)

report-timing-cts: $(STAMP_DIR)/cts.done
	$(call RUN_report_timing,4_cts,1)

.PHONY: image
image: $(RESULTS_DIR)/3_place.def
	$(RUN_image)

# constraints and taps of the placed level, as sign-off reads them
.PHONY: signoff-early
signoff-early: $(RESULTS_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_place.def

# flow of every landing: through placement of the slice, then checks
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory DESIGN=rtu_slice place
	$(MAKE) --no-print-directory DESIGN=rtu_slice check-flow
	$(MAKE) --no-print-directory DESIGN=rtu_slice check-floorplan
	$(MAKE) --no-print-directory DESIGN=rtu_slice equivalence

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD_DIR)

.PHONY: FORCE
FORCE:
