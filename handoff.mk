# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of every level for chip integration
# ------------------------------------------------------------------
#
#   make handoff                              both revisions, base and ECO
#   make handoff REVISION=base                base revision from build/
#   make handoff REVISION=base HANDOFF_BUILD=DIR   from the flow and sign-off runs in DIR
#   make handoff REVISION=eco                 ECO revision from build/eco and its sign-off runs
#   make handoff REVISION=eco HANDOFF_BUILD=DIR HANDOFF_CONFIG_rtu_slice=NAME ...
#
# Every file is copied from the revision's flow and sign-off runs, or
# written from them, into build/handoff/$(REVISION)/LEVEL, and listed in
# its MANIFEST with size, sha256, the run that made it and the commit.
# The routed database is in the router's own format, so the routed DEF
# goes with it.

# ==================================================================
# Revision
# ==================================================================

# Without REVISION, make handoff writes both revisions, each in a make
# of its own.
REVISION       ?=
HANDOFF_BUILD  ?= build

# The ECO revision's levels are built by make eco-slice and eco-top
# under build/eco, and signed off with their own configurations. A
# hand-off never runs those stages again, because that would leave the
# sign-off runs behind their databases.
ifeq ($(REVISION),eco)
HANDOFF_FLOW_ROOT           ?= $(HANDOFF_BUILD)/eco/flow
HANDOFF_CONFIG_rtu_slice    ?= rtu_slice_eco
HANDOFF_CONFIG_wickham_rtu  ?= wickham_rtu_eco
HANDOFF_STAGES              ?=
endif

HANDOFF_FLOW_ROOT ?= $(HANDOFF_BUILD)/flow
HANDOFF_LEVELS ?= rtu_slice wickham_rtu
HANDOFF_MODES  ?= func shift
HANDOFF_DIR    ?= $(PROJECT_DIR)/build/handoff/$(REVISION)

# name of each level's sign-off configuration and run folder
HANDOFF_CONFIG_rtu_slice   ?= rtu_slice
HANDOFF_CONFIG_wickham_rtu ?= wickham_rtu

# The commit that built each level's runs. It is taken from the
# checkout by default, which holds only while the runs are its own.
ifndef HANDOFF_COMMIT
HANDOFF_COMMIT := $(shell git -C $(PROJECT_DIR) rev-parse --short HEAD)
endif
HANDOFF_COMMIT_rtu_slice   ?= $(HANDOFF_COMMIT)
HANDOFF_COMMIT_wickham_rtu ?= $(HANDOFF_COMMIT)
HANDOFF_VIEWS_COMMIT_rtu_slice   ?= $(HANDOFF_COMMIT_rtu_slice)
HANDOFF_VIEWS_COMMIT_wickham_rtu ?= $(HANDOFF_COMMIT_wickham_rtu)

# Stages run first when the runs are the project's own: the final
# database and the views of every level.
HANDOFF_OWN_BUILD := $(filter build $(PROJECT_DIR)/build,$(HANDOFF_BUILD))
HANDOFF_STAGES    ?= $(if $(HANDOFF_OWN_BUILD),final abstract)

# where each level's runs lie
define handoff_sources
HANDOFF_FLOW_$(1)     ?= $(HANDOFF_FLOW_ROOT)/$(1)
HANDOFF_VIEWS_$(1)    ?= $$(HANDOFF_FLOW_$(1))/views
HANDOFF_VIEW_LOGS_$(1) ?= $$(dir $$(HANDOFF_VIEWS_$(1)))logs
HANDOFF_SIGNOFF_$(1)  ?= $(HANDOFF_BUILD)/signoff/$$(HANDOFF_CONFIG_$(1))
HANDOFF_SDC_DIR_$(1)  ?= $(PROJECT_DIR)/constraints
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sources,$(level))))

# Liberty corner and the sign-off run's extraction corner
HANDOFF_CORNERS := slow typical fast
SPEF_CORNER_slow    := SS
SPEF_CORNER_typical := TT
SPEF_CORNER_fast    := FF

# ==================================================================
# Files of a level
# ==================================================================

# $(1) level, $(2) file in the hand-off, $(3) source, $(4) run, $(5) commit
define handoff_copy
HANDOFF_FILES_$(1) += $(HANDOFF_DIR)/$(1)/$(2)
HANDOFF_INPUTS_$(1) += $(3)
HANDOFF_RUN_$(1)_$(2) := $(4)
HANDOFF_RUN_COMMIT_$(1)_$(2) := $(5)

$(HANDOFF_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(1) level
define handoff_level
$(call handoff_copy,$(1),$(1).odb,$(HANDOFF_FLOW_$(1))/results/6_final.odb,$(HANDOFF_FLOW_$(1))/logs/6_report.log,$(HANDOFF_COMMIT_$(1)))
$(call handoff_copy,$(1),$(1).def,$(HANDOFF_FLOW_$(1))/results/6_final.def,$(HANDOFF_FLOW_$(1))/logs/6_report.log,$(HANDOFF_COMMIT_$(1)))
$(call handoff_copy,$(1),$(1).gds,$(HANDOFF_FLOW_$(1))/results/6_final.gds,$(HANDOFF_FLOW_$(1))/logs/6_1_merge.log,$(HANDOFF_COMMIT_$(1)))
$(call handoff_copy,$(1),$(1).v,$(HANDOFF_FLOW_$(1))/results/6_final.v,$(HANDOFF_FLOW_$(1))/logs/6_report.log,$(HANDOFF_COMMIT_$(1)))
$(call handoff_copy,$(1),$(1).lef,$(HANDOFF_VIEWS_$(1))/$(1).lef,$(HANDOFF_VIEW_LOGS_$(1))/views_views_slow.log,$(HANDOFF_VIEWS_COMMIT_$(1)))
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(1),$(1)_$(corner).lib,$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib,$(HANDOFF_VIEW_LOGS_$(1))/views_views_$(corner).log,$(HANDOFF_VIEWS_COMMIT_$(1)))
$(call handoff_copy,$(1),$(1)_$(corner).spef,$(HANDOFF_SIGNOFF_$(1))/parasitics/$(SPEF_CORNER_$(corner)).spef,$(HANDOFF_SIGNOFF_$(1)),$(HANDOFF_COMMIT_$(1))))
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_copy,$(1),$(1)_$(mode).sdc,$(HANDOFF_SDC_DIR_$(1))/$(1)_$(mode).sdc,committed,$(HANDOFF_COMMIT)))

HANDOFF_FILES_$(1) += $(HANDOFF_DIR)/$(1)/$(1).pins
HANDOFF_INPUTS_$(1) += $(HANDOFF_FLOW_$(1))/results/6_final.def
HANDOFF_RUN_$(1)_$(1).pins := $(HANDOFF_FLOW_$(1))/logs/6_report.log
HANDOFF_RUN_COMMIT_$(1)_$(1).pins := $(HANDOFF_COMMIT_$(1))

$(HANDOFF_DIR)/$(1)/$(1).pins: $(HANDOFF_FLOW_$(1))/results/6_final.def $(PROJECT_DIR)/scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 $(PROJECT_DIR)/scripts/pin_order.py $$< -o $$@

$(HANDOFF_DIR)/$(1)/MANIFEST: $$(HANDOFF_FILES_$(1))
	@echo "# $(1), revision $(REVISION), written at commit $(HANDOFF_COMMIT)" > $$@.new
	@echo "# file  bytes  sha256  run  commit" >> $$@.new
	$$(foreach file,$$(HANDOFF_FILES_$(1)),$$(call manifest_line,$(1),$$(file)))
	mv -f $$@.new $$@
endef

# ==================================================================
# Manifest
# ==================================================================

# One line a file: name, bytes, sha256, the run that made it (stage
# log or sign-off run folder) and the commit of that run.
# $(1) level, $(2) file
define manifest_line
	@printf '%-26s %10s  %s  %s  %s\n' $(notdir $(2)) $$(stat -c %s $(2)) $$(sha256sum $(2) | cut -d' ' -f1) \
	  $(HANDOFF_RUN_$(1)_$(notdir $(2))) \
	  $(HANDOFF_RUN_COMMIT_$(1)_$(notdir $(2))) >> $@.new

endef

# ==================================================================
# Targets
# ==================================================================

.PHONY: handoff handoff-stages handoff-inputs handoff-pins clean-handoff

ifeq ($(REVISION),)
handoff:
	$(MAKE) --no-print-directory handoff REVISION=base
	$(MAKE) --no-print-directory handoff REVISION=eco

handoff-pins:
	$(MAKE) --no-print-directory handoff-pins REVISION=base
	$(MAKE) --no-print-directory handoff-pins REVISION=eco
else
handoff: handoff-inputs
	$(MAKE) --no-print-directory $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST)
	@for level in $(HANDOFF_LEVELS); do \
	  echo "handoff $$level: $$(grep -vc '^#' $(HANDOFF_DIR)/$$level/MANIFEST) files in $(HANDOFF_DIR)/$$level"; \
	done

# the levels' final databases and views, when the runs are our own
handoff-stages:
	$(foreach level,$(HANDOFF_LEVELS),$(if $(HANDOFF_STAGES),\
	  $(BLOCK_MAKE) DESIGN=$(level) $(HANDOFF_STAGES) &&) ) true

# A missing source stops the hand-off with its name, before any copy.
handoff-inputs: handoff-stages
	@missing=0; \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_INPUTS_$(level))); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	exit $$missing

# The pin order alone, which the sign-off runs hold to the committed
# one, before the runs give the parasitics.
handoff-pins: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).pins)
endif

clean-handoff:
	rm -rf $(HANDOFF_DIR)

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
