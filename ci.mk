# ------------------------------------------------------------------
# ci.mk
# Checks of every landing and the README picture
# ------------------------------------------------------------------

SIGNOFF_OUT := build/signoff
CI_CORES    ?= 8

.PHONY: ci ci-function ci-early picture

ci: ci-function ci-flow ci-early

# lock, design, testbench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/wickham_rtu.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(SIGNOFF_OUT)/ci_function

# constraints and taps of the placed slice, and of the top placed on the
# placed slice's views. The top is judged placed, because its scan
# flip-flops come in after the floorplan, and the shift mode's bound on
# scan_en into clk_trace registers matches no path before that.
ci-early: ci-flow
	$(BLOCK_MAKE) DESIGN=rtu_slice placed-def
	signoff run signoff/rtu_slice.toml --early build/flow/rtu_slice/results/3_place.def -j $(CI_CORES) \
	  --out $(SIGNOFF_OUT)/ci_slice_early
	$(BLOCK_MAKE) DESIGN=wickham_rtu SLICE_VIEW_STAGE=placed placed-def
	signoff run signoff/wickham_rtu.toml -D slice_views=build/flow/rtu_slice/views_placed \
	  --early build/flow/wickham_rtu/results/3_place.def -j $(CI_CORES) \
	  --out $(SIGNOFF_OUT)/ci_top_early

# README picture of the routed top, and the placed slice's, reduced
picture: runs/rtu_slice_place.png runs/wickham_rtu_route.png

runs/rtu_slice_place.png: build/flow/rtu_slice/results/3_place.png
	magick $< -resize 480x480 -colors 64 $@

# The routed top from its merged GDS, with the cell implant, the SRAMs'
# and the M4 and M5 wiring alone, so that the slices, spine, west
# column and port bands show under the M7 to M9 mesh.
PYTHON_EXE ?= python3
GDS_IMAGE_LAYERS = M4 drawing,M5 drawing,LVT drawing,SLVT drawing,BOUNDARY drawing

runs/wickham_rtu_route.png: build/flow/wickham_rtu/results/6_final.gds
	$(PYTHON_EXE) scripts/gds_image.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  build/flow/wickham_rtu/results/6_final_floorplan.png "$(GDS_IMAGE_LAYERS)"
	magick build/flow/wickham_rtu/results/6_final_floorplan.png -resize 960x960 -colors 64 $@

build/flow/rtu_slice/results/3_place.png:
	$(BLOCK_MAKE) DESIGN=rtu_slice image

# ==================================================================
# Whole rebuild and sign-off
# ==================================================================

# Both revisions are built to GDS and judged. The base slice comes
# first, since the top reads its views. The rest runs side by side as
# far as each step's inputs allow, at pinned thread counts that add up
# to about the 15 cores:
#
#   base top flow (8)          base slice run (7)
#   ECO slice flow (4)         base slice run (7)
#   ECO slice run (4)          base slice run (7)
#   base top run (6)           ECO slice run (4), the ECO top flow (4)
#   ECO top run (6)            base top run (6), then the base checks (4)
#
# The ECO slice's run needs only the ECO slice, so it starts as soon as
# that is built. The ECO top flow reads the base top's fast-corner
# parasitics, so it starts once the base top's run has passed its
# parasitics check, and the ECO top's run reads the ECO slice's report,
# so it starts once that run has ended. A top's run reads its slice's
# report of the same revision, so the base top's run starts once the
# base slice's has ended. A top run spends most of its time in
# single-threaded timing audits, so two can share the cores. The flow
# stages keep their recorded thread counts, so a rebuild gives the same
# databases. Each level is made without the settings that this make's
# own level exports, or the top would take the slice's hooks where it
# sets none of its own. A failing step does not stop the later ones;
# the target fails at the end if any did. Runs that go side by side
# write their output to a log in the sign-off folder, which is printed
# when they end.
#
# The runs apply the release bars and compare their main figures with
# runs/signoff.csv; SIGNOFF_FLAGS=--record writes them there instead.
SIGNOFF_FLAGS  ?= --release
SIGNOFF_CONFIG  = signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(2) --out $(SIGNOFF_OUT)/$(1)
SIGNOFF_SIDE    = { $(1); } > $(SIGNOFF_OUT)/$(2).log 2>&1
SIGNOFF_SHOW    = echo "==== $(1)"; cat $(SIGNOFF_OUT)/$(1).log

# waits until the run of log $(1) and process $(2) has passed its
# parasitics check, and fails if the run ends first
SIGNOFF_AFTER_PARASITICS = until grep -Eq '^PASS +parasitics ' $(SIGNOFF_OUT)/$(1).log; do \
	  kill -0 $(2) 2>/dev/null || { echo "signoff: $(1) ended before its parasitics"; break; }; sleep 20; done; \
	  grep -Eq '^PASS +parasitics ' $(SIGNOFF_OUT)/$(1).log

.PHONY: signoff
signoff:
	$(BLOCK_MAKE) DESIGN=rtu_slice final abstract
	$(MAKE) --no-print-directory handoff-pins REVISION=base HANDOFF_LEVELS=rtu_slice
	@mkdir -p $(SIGNOFF_OUT)
	@date -u +"signoff: start %FT%TZ"
	status=0; \
	$(call SIGNOFF_SIDE,$(call SIGNOFF_CONFIG,rtu_slice,7),base_slice) & slice_run=$$!; \
	{ $(BLOCK_MAKE) DESIGN=wickham_rtu final \
	  && $(MAKE) --no-print-directory handoff-pins REVISION=base HANDOFF_LEVELS=wickham_rtu; } || status=1; \
	date -u +"signoff: ECO slice flow %FT%TZ"; \
	eco_slice_run=; \
	if $(MAKE) --no-print-directory eco-slice \
	   && $(MAKE) --no-print-directory handoff-pins REVISION=eco HANDOFF_LEVELS=rtu_slice; then \
	  date -u +"signoff: ECO slice run %FT%TZ"; \
	  $(call SIGNOFF_SIDE,$(call SIGNOFF_CONFIG,rtu_slice_eco,4),eco_slice) & eco_slice_run=$$!; \
	else status=1; fi; \
	wait $$slice_run || status=1; $(call SIGNOFF_SHOW,base_slice); \
	date -u +"signoff: base top run %FT%TZ"; \
	$(call SIGNOFF_SIDE,$(call SIGNOFF_CONFIG,wickham_rtu,6),base_top) & top_run=$$!; \
	{ $(call SIGNOFF_AFTER_PARASITICS,base_top,$$top_run) \
	  && date -u +"signoff: ECO top flow %FT%TZ" \
	  && $(MAKE) --no-print-directory eco-top \
	  && $(MAKE) --no-print-directory handoff-pins REVISION=eco HANDOFF_LEVELS=wickham_rtu; } || status=1; \
	if [ -n "$$eco_slice_run" ]; then wait $$eco_slice_run || status=1; $(call SIGNOFF_SHOW,eco_slice); fi; \
	date -u +"signoff: ECO top run %FT%TZ"; \
	$(call SIGNOFF_SIDE,$(call SIGNOFF_CONFIG,wickham_rtu_eco,6),eco_top) & eco_top_run=$$!; \
	wait $$top_run || status=1; $(call SIGNOFF_SHOW,base_top); \
	$(MAKE) --no-print-directory -k checks > $(SIGNOFF_OUT)/checks_base.log 2>&1 || status=1; \
	echo "own checks of the base:"; cat $(SIGNOFF_OUT)/checks_base.log; \
	wait $$eco_top_run || status=1; $(call SIGNOFF_SHOW,eco_top); \
	$(MAKE) --no-print-directory -k checks-eco || status=1; \
	date -u +"signoff: end %FT%TZ"; \
	exit $$status
