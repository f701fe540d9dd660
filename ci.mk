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

# constraints and taps of the placed slice, and of the top's netlist
# synthesized on the placed slice's views
ci-early: ci-flow
	$(BLOCK_MAKE) DESIGN=rtu_slice placed-def
	signoff run signoff/rtu_slice.toml --early build/flow/rtu_slice/results/3_place.def -j $(CI_CORES) \
	  --out $(SIGNOFF_OUT)/ci_slice_early
	$(BLOCK_MAKE) DESIGN=wickham_rtu SLICE_VIEW_STAGE=placed synth
	signoff run signoff/wickham_rtu.toml -D slice_views=build/flow/rtu_slice/views_placed \
	  --early build/flow/wickham_rtu/results/1_synth.v -j $(CI_CORES) \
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

# Both revisions are built to GDS and judged, one sign-off run at a
# time. The base comes first: the slice, since the top reads its views,
# then the top. Revision 2 is the ECO on the routed base at both levels,
# and the top's ECO reads the parasitics of the base top's sign-off run,
# so it follows that run. The own checks of the base run beside the ECO
# runs, and those of the ECO pair at the end. Each level is made without
# the settings that this make's own level exports, or the top would
# take the slice's hooks where it sets none of its own. A failing step
# does not stop the later ones; the target fails at the end if any did.
# The runs apply the release bars and compare their main figures with
# runs/signoff.csv; SIGNOFF_FLAGS=--record writes them there instead.
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?= --release
SIGNOFF_CONFIG  = signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(1)

.PHONY: signoff
signoff:
	$(BLOCK_MAKE) DESIGN=rtu_slice final abstract
	$(BLOCK_MAKE) DESIGN=wickham_rtu final
	$(MAKE) --no-print-directory handoff-pins REVISION=base
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(call SIGNOFF_CONFIG,rtu_slice) || status=1; \
	$(call SIGNOFF_CONFIG,wickham_rtu) || status=1; \
	$(MAKE) --no-print-directory -k checks > $(SIGNOFF_OUT)/checks_base.log 2>&1 & base_checks=$$!; \
	{ $(MAKE) --no-print-directory eco-slice && $(MAKE) --no-print-directory eco-top \
	  && $(MAKE) --no-print-directory handoff-pins REVISION=eco; } || status=1; \
	$(call SIGNOFF_CONFIG,rtu_slice_eco) || status=1; \
	$(call SIGNOFF_CONFIG,wickham_rtu_eco) || status=1; \
	$(MAKE) --no-print-directory -k checks-eco || status=1; \
	wait $$base_checks || status=1; \
	echo "own checks of the base:"; cat $(SIGNOFF_OUT)/checks_base.log; \
	exit $$status
