# ------------------------------------------------------------------
# Makefile
# Implementation flow of every level
# ------------------------------------------------------------------
#
#   make [DESIGN=rtu_slice|wickham_rtu] synth|floorplan|place|cts|route|final|abstract
#   make [DESIGN=..] abstract-placed
#   make [DESIGN=..] check-flow|check-floorplan|equivalence|image|image-final|signoff-early
#   make [DESIGN=..] [TIMING_CORNER=slow|fast] report-timing[-cts|-route|-final]
#   make ci-flow
#   make handoff [REVISION=base] [HANDOFF_BUILD=build]
#
# A stage runs again when the record of its inputs changes: the
# settings of flow/$(DESIGN)/config.mk that belong to the stage, the
# content of the project files that they name, and the database of the
# stage before. Each stage keeps its database in build/flow/$(DESIGN)/results.
# A level that holds hardened blocks names them in FLOW_BLOCKS of its
# config.mk, and their abstract views are built before its synthesis:
# those of the final block, or with FLOW_BLOCK_STAGE = abstract-placed
# those of the placed one, for a first placement of the level.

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

STAGES := synth floorplan place cts route final abstract abstract-placed

PREVIOUS_floorplan := synth
PREVIOUS_place     := floorplan
PREVIOUS_cts       := place
PREVIOUS_route     := cts
PREVIOUS_final     := route
PREVIOUS_abstract  := final
PREVIOUS_abstract-placed := place

# what the next stage reads
PRODUCT_synth     := $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.sdc
PRODUCT_floorplan := $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.sdc
PRODUCT_place     := $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.sdc
PRODUCT_cts       := $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.sdc
PRODUCT_route     := $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.sdc
PRODUCT_final     := $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds

# abstract views, from the final and from the placed database
VIEWS_DIR := $(BUILD_DIR)/views
PRODUCT_abstract        := $(VIEWS_DIR)/$(DESIGN_NAME).lef \
                           $(foreach corner,$(ABSTRACT_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
PRODUCT_abstract-placed := $(VIEWS_DIR)_placed/$(DESIGN_NAME).lef \
                           $(foreach corner,$(ABSTRACT_CORNERS),$(VIEWS_DIR)_placed/$(DESIGN_NAME)_$(corner).lib)

# a level with hardened blocks builds their views first
# SKIP_BLOCKS=1 takes the blocks' views as they stand, while a block
# is being worked on.
FLOW_BLOCK_STAGE ?= abstract
BLOCK_STAMPS := $(if $(SKIP_BLOCKS),,$(foreach block,$(FLOW_BLOCKS),$(PROJECT_DIR)/build/flow/$(block)/stamps/$(FLOW_BLOCK_STAGE).done))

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

# A block is built with its own settings alone: what this level's
# config.mk exports is taken out of the environment first.
LEVEL_EXPORTS := $(shell sed -n 's/^export  *\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $(DESIGN_CONFIG))
BLOCK_MAKE     = env $(addprefix -u ,$(LEVEL_EXPORTS)) $(MAKE) --no-print-directory

$(PROJECT_DIR)/build/flow/%/stamps/abstract.done: FORCE
	$(BLOCK_MAKE) DESIGN=$* abstract

$(PROJECT_DIR)/build/flow/%/stamps/abstract-placed.done: FORCE
	$(BLOCK_MAKE) DESIGN=$* abstract-placed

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

.PHONY: report-timing report-timing-cts report-timing-route report-timing-final
report-timing: $(STAMP_DIR)/place.done
	$(call RUN_report_timing,3_place,0)

report-timing-cts: $(STAMP_DIR)/cts.done
	$(call RUN_report_timing,4_cts,1)

report-timing-route: $(STAMP_DIR)/route.done
	$(call RUN_report_timing,5_route,1,1)

report-timing-final: $(STAMP_DIR)/final.done
	$(call RUN_report_timing,6_final,1,1,$(RESULTS_DIR)/6_final.spef)

.PHONY: image image-final
image: $(RESULTS_DIR)/3_place.def
	$(call RUN_image,3_place)

image-final: $(STAMP_DIR)/final.done
	$(call RUN_image,6_final)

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

# checks of every landing
include $(PROJECT_DIR)/ci.mk
include $(PROJECT_DIR)/checks.mk

# hand-off views
include $(PROJECT_DIR)/handoff.mk

# revision 2 as an ECO
include $(PROJECT_DIR)/eco.mk
