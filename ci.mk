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

# Every level is built to GDS, the slice first since the top reads its
# views, and then judged. Each level is made without the settings that
# this make's own level exports, or the top would take the slice's
# hooks where it sets none of its own. A failing verdict does not stop the later
# levels or the own checks; the target fails at the end if any did.
# Each run records its main figures in runs/signoff.csv; with
# SIGNOFF_FLAGS empty it compares them with the committed ones instead.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record

.PHONY: signoff
signoff:
	$(BLOCK_MAKE) DESIGN=rtu_slice final abstract
	$(BLOCK_MAKE) DESIGN=wickham_rtu final
	$(MAKE) --no-print-directory handoff-pins
	status=0; \
	signoff run signoff/rtu_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/rtu_slice || status=1; \
	signoff run signoff/wickham_rtu.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/wickham_rtu || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status
