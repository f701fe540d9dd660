# ------------------------------------------------------------------
# eco.mk
# Revision 2 as an ECO on the routed base
# ------------------------------------------------------------------
#
#   make eco-tree        patched copy of the sources in build/eco/tree
#   make eco-synth       synthesis of the patched slice
#   make eco-slice       ECO on the routed base slice, then its views
#   make eco-views       views of the ECO slice alone
#   make eco-netlist     the netlist that the slice's ECO implements
#   make eco-top         ECO on the routed base top, over the ECO slice
#   make checks-eco      the own checks on the ECO pair
#
# The base tree is never patched. Its sources are copied to
# build/eco/tree, where the patch is applied, and every ECO run reads
# the copy. The ECO starts from the base slice's routed database in
# build/flow/rtu_slice/results.

ECO_DIR     := $(PROJECT_DIR)/build/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_PATCH   := $(PROJECT_DIR)/eco/centered_trigger.patch

# The ECO stages run on four threads, as the recorded runs did, so that
# a rebuild gives the same databases.
ECO_CORES   ?= 4
ECO_SOURCES := rtl model tb designs design.json

# ==================================================================
# Patched tree
# ==================================================================

# The copy is redone when the patch or a copied file changes content.
ECO_TREE_FILES = $(ECO_PATCH) $(PROJECT_DIR)/scripts/eco_design.py \
                 $(sort $(shell cd $(PROJECT_DIR) && find $(ECO_SOURCES) -type f))

$(ECO_DIR)/tree.inputs: FORCE
	@mkdir -p $(@D)
	@cd $(PROJECT_DIR) && sha256sum $(ECO_TREE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco tree: inputs changed"; fi

# The bench checks revision 2 with its define and the centered-trigger
# run. The top's bench is at twelve runs, the most that sign-off takes,
# so its second random seed gives way and runs as an extra bench.
ECO_BENCH := --define RTU_REVISION=2 --run "+test=center" --spare "+test=random +seed=2 +fabric_ns=1.37"

$(ECO_TREE)/.patched: $(ECO_DIR)/tree.inputs
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cd $(PROJECT_DIR) && cp -r $(ECO_SOURCES) $(ECO_TREE)/
	cd $(ECO_TREE) && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	for design in $(ECO_TREE)/design.json $(ECO_TREE)/designs/*.json; do \
	  python3 $(PROJECT_DIR)/scripts/eco_design.py $$design build/eco/tree $$design.new $(ECO_BENCH) && mv -f $$design.new $$design; \
	done
	@touch $@

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/.patched

# ==================================================================
# ECO slice
# ==================================================================

# The slice is run as a level of its own under build/eco, with the
# base settings and the patched sources.
ECO_SLICE_BUILD := $(ECO_DIR)/flow/rtu_slice
ECO_SLICE_FILES  = $(ECO_TREE)/rtl/rtu_pkg.sv \
                   $(filter-out %/rtu_pkg.sv %/wickham_rtu.sv,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv)))
ECO_SLICE_MAKE   = $(MAKE) --no-print-directory DESIGN=rtu_slice BUILD_DIR=$(ECO_SLICE_BUILD) NUM_CORES=$(ECO_CORES) \
                   VERILOG_FILES="$(ECO_SLICE_FILES)" ECO_LEVEL=rtu_slice

.PHONY: eco-synth eco-slice eco-views eco-netlist
eco-synth: eco-tree
	$(ECO_SLICE_MAKE) synth

eco-slice: eco-synth
	$(ECO_SLICE_MAKE) eco-stage
	$(ECO_SLICE_MAKE) eco-stage-netlist
	$(ECO_SLICE_MAKE) eco-stage-views

eco-views:
	$(ECO_SLICE_MAKE) eco-stage-views

eco-netlist: eco-synth
	$(ECO_SLICE_MAKE) eco-stage-netlist

# ==================================================================
# ECO top
# ==================================================================

# The top's netlist is synthesized over the base slice's views, as the
# base top was, since the slice's ports are unchanged. The layout ECO
# then runs over the ECO slice's views and GDS, as they stand.
ECO_TOP_BUILD := $(ECO_DIR)/flow/wickham_rtu
ECO_TOP_FILES  = $(ECO_TREE)/rtl/rtu_pkg.sv \
                 $(filter-out %/rtu_pkg.sv,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv)))
ECO_TOP_MAKE   = $(MAKE) --no-print-directory DESIGN=wickham_rtu BUILD_DIR=$(ECO_TOP_BUILD) NUM_CORES=$(ECO_CORES) \
                 VERILOG_FILES="$(ECO_TOP_FILES)" SKIP_BLOCKS=1 ECO_LEVEL=wickham_rtu

.PHONY: eco-top-synth eco-top
eco-top-synth: eco-tree
	$(ECO_TOP_MAKE) SLICE_BUILD=$(PROJECT_DIR)/build/flow/rtu_slice synth

eco-top: eco-top-synth
	$(ECO_TOP_MAKE) SLICE_BUILD=$(ECO_SLICE_BUILD) eco-stage
	$(ECO_TOP_MAKE) SLICE_BUILD=$(ECO_SLICE_BUILD) eco-stage-views

# ==================================================================
# Own checks of the ECO pair
# ==================================================================

# The checks of checks.mk on revision 2: both ECO levels' databases and
# netlists, their sign-off runs' parasitics and drop, and the patched
# RTL. The ECO keeps the base placement apart from at most 250 cells,
# so the utilization check reads the base's placed slice.
ECO_CHECKS_DIR := $(PROJECT_DIR)/build/checks/eco
ECO_CHECK_SETTINGS = CHECK_FLOW_ROOT=$(ECO_DIR)/flow CHECKS_DIR=$(ECO_CHECKS_DIR) \
                     RESET_X_RTL=$(ECO_TREE)/rtl \
                     FLAT_TOP=$(PROJECT_DIR)/build/signoff/wickham_rtu_eco \
                     FLAT_SLICE=$(PROJECT_DIR)/build/signoff/rtu_slice_eco \
                     IR_SUM_SLICE=$(PROJECT_DIR)/build/signoff/rtu_slice_eco/report.json \
                     IR_SUM_TOP=$(PROJECT_DIR)/build/signoff/wickham_rtu_eco/report.json \
                     UTILIZATION_DB=$(PROJECT_DIR)/build/flow/rtu_slice/results/3_place.odb

.PHONY: checks-eco
checks-eco: eco-tree
	$(MAKE) --no-print-directory -k checks $(ECO_CHECK_SETTINGS)

# ==================================================================
# ECO stage of a level
# ==================================================================

# Inside the level's own make: settings of flow/LEVEL_eco, the base
# database, the new netlist and the scripts decide a rerun.
ifdef ECO_LEVEL
include $(PROJECT_DIR)/flow/$(ECO_LEVEL)_eco/config.mk

ECO_PRODUCTS := $(foreach ext,odb def gds v sdc spef,$(RESULTS_DIR)/6_final.$(ext))
ECO_INPUTS    = $(ECO_BASE_FILES) $(ECO_NETLIST) $(ECO_SCRIPTS) $(PROJECT_DIR)/flow/$(ECO_LEVEL)_eco/config.mk

# The cone patch is written first, then the router's session edits,
# places and routes it, and the flow's final report writes the
# products from its database.
define RUN_eco
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(BUILD_DIR)/reports
	$(call ORFS_RUN,6_0_eco,$(ECO_TCL)) \
	  ECO_BASE_DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_SDC=$(ECO_SDC) \
	  ECO_PATCH_TCL=$(ECO_PATCH_TCL) ECO_DB=$(RESULTS_DIR)/6_1_fill.odb \
	  ECO_SPEF=$(RESULTS_DIR)/6_0_eco.spef ECO_REPAIR=$(ECO_REPAIR) \
	  ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_SETUP=$(ECO_HOLD_SETUP) \
	  ECO_HOLD_MOST=$(ECO_HOLD_MOST) ECO_HOLD_SPEF=$(ECO_HOLD_SPEF)
	grep -q 'eco cells added' $(LOG_DIR)/6_0_eco.log
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(RESULTS_DIR)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(RESULTS_DIR)/6_final.sdc
	$(ORFS) do-6_report
	$(ORFS) do-gds
endef

# the cone patch, which only the netlists decide
ECO_PATCH_TCL = $(RESULTS_DIR)/eco_patch.tcl

$(ECO_PATCH_TCL): $(ECO_BASE_RESULTS)/1_synth.v $(ECO_BASE_RESULTS)/6_final.v $(ECO_NETLIST) $(PROJECT_DIR)/scripts/eco_cones.py
	mkdir -p $(@D) $(BUILD_DIR)/reports
	python3 $(PROJECT_DIR)/scripts/eco_cones.py \
	  --base $(ECO_BASE_RESULTS)/1_synth.v --new $(ECO_NETLIST) --layout $(ECO_BASE_RESULTS)/6_final.v \
	  --lef $(ECO_LEFS) --lib $(ECO_LIBS) --tcl $@.new --report $(BUILD_DIR)/reports/eco_cones.txt
	mv -f $@.new $@

# The netlist that the ECO implements: the base's synthesized netlist
# with the same cone patch, made against that netlist's own names. It
# is the synthesized netlist of the level's sign-off, since the new
# netlist, synthesized in full, can build a register's unchanged cone
# another way (the drain's count of ready blocks came out as another
# adder tree), which leaves its proof undecided.
ECO_SYNTH_PATCH_TCL = $(RESULTS_DIR)/eco_patch_synth.tcl
ECO_SYNTH_NETLIST   = $(RESULTS_DIR)/1_synth_patched.v

$(ECO_SYNTH_PATCH_TCL): $(ECO_BASE_RESULTS)/1_synth.v $(ECO_NETLIST) $(PROJECT_DIR)/scripts/eco_cones.py
	mkdir -p $(@D) $(BUILD_DIR)/reports
	python3 $(PROJECT_DIR)/scripts/eco_cones.py \
	  --base $(ECO_BASE_RESULTS)/1_synth.v --new $(ECO_NETLIST) --layout $(ECO_BASE_RESULTS)/1_synth.v \
	  --lef $(ECO_LEFS) --lib $(ECO_LIBS) --tcl $@.new --report $(BUILD_DIR)/reports/eco_cones_synth.txt
	mv -f $@.new $@

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_PATCH_TCL) $(PROJECT_DIR)/scripts/eco_netlist.py
	python3 $(PROJECT_DIR)/scripts/eco_netlist.py --base $(ECO_BASE_RESULTS)/1_synth.v --new $(ECO_NETLIST) \
	  --patch $< --lef $(ECO_LEFS) --out $@.new
	mv -f $@.new $@

.PHONY: eco-stage-netlist
eco-stage-netlist: $(ECO_SYNTH_NETLIST)

$(STAMP_DIR)/eco.inputs: FORCE
	@mkdir -p $(@D)
	@for product in $(ECO_PRODUCTS); do test -f $$product || rm -f $(STAMP_DIR)/eco.done; done
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(ECO_LEVEL) eco: inputs changed"; fi

$(STAMP_DIR)/eco.done: $(STAMP_DIR)/eco.inputs $(ECO_PATCH_TCL)
	@echo "$(ECO_LEVEL) eco: running"
	$(RUN_eco)
	@touch $@

$(STAMP_DIR)/eco-views.done: $(STAMP_DIR)/eco.done $(STAGE_FILES_abstract)
	$(RUN_abstract)
	@touch $@

.PHONY: eco-stage eco-stage-views
eco-stage: $(STAMP_DIR)/eco.done
eco-stage-views: $(STAMP_DIR)/eco-views.done
endif
