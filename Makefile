# Adelboden-CAC: build, checks and sign-off of the block cac, both revisions
#
# The targets below act on one revision, REVISION=base (the default) or final.
# ci, signoff and handoff build and check both.
SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/$(BUILD_NAME).toml
PLACED_DEF := $(LAYOUT_DIR)/placed.def
FINAL_PATCH := eco/final.patch

# Floorplan target of each revision's scan netlist, in percent of the core
# outside the macros
UTILIZATION_base := 50
UTILIZATION_final := 54

.PHONY: ci bench place layout handoff signoff early check-floorplan equivalence-placed ci-own-checks clean
.PHONY: final-source eco-patch ci-revision layout-base layout-final signoff-base signoff-final signoff-revision
.PHONY: handoff-revision documents handoff-antenna-base handoff-antenna-final handoff-antenna-bad

# Final revision's sources
# The patch applies to copies of rtl/, model/, tb/ and design.json, so the base
# keeps its frozen files and rebuilds exactly.
final-source: build/final/design.json

build/final/design.json: $(FINAL_PATCH) design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf build/final
	mkdir -p build/final
	cp -r rtl model tb design.json build/final/
	patch -p1 -s -d build/final < $(FINAL_PATCH)

# The patch itself is written from a working copy of the same four, whose
# design.json names its files inside ECO_WORK.
ECO_WORK ?= build/final_work

eco-patch:
	rm -rf build/eco_diff
	mkdir -p build/eco_diff/a build/eco_diff/b
	cp -r rtl model tb design.json build/eco_diff/a/
	cp -r $(ECO_WORK)/rtl $(ECO_WORK)/model $(ECO_WORK)/tb build/eco_diff/b/
	sed 's|$(ECO_WORK)/|build/final/|' $(ECO_WORK)/design.json > build/eco_diff/b/design.json
	{ echo "Final revision of cac: fringe desaturation. Written by make eco-patch."; \
	  cd build/eco_diff && diff -ruN a b; test $$? -eq 1; } > $(FINAL_PATCH)

# Function checks: lock, design, bench, mutants and coverage
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(BUILD_NAME)_bench -j $(THREADS)

# Layout through global placement
place: synth
	$(MAKE) --no-print-directory -f flow/flow.mk place

# Layout to GDS, with the ECO stage
layout: synth
	$(MAKE) --no-print-directory -f flow/flow.mk final NUM_CORES=8

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/$(BUILD_NAME)_early -j $(THREADS)

# Floorplan and scan targets on the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	    --utilization $(UTILIZATION_$(REVISION))

# Equivalence of the placed netlist with the RTL
equivalence-placed: place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LAYOUT_DIR)/placed.v

# Own checks that need no routed layout, and each one's bad input
ci-own-checks: place
	$(MAKE) --no-print-directory scan-sim reset-x reset-x-netlist sram-supply \
	    $(if $(filter final,$(REVISION)),sram-places) own-checks-bad

ci-revision: bench place early check-floorplan equivalence-placed ci-own-checks

# CI: both revisions to global placement, with their function and own checks.
# The final revision's SRAM check compares its placement with the base's, and
# its vote choice is proven equal to the base's.
ci: final-source
	$(MAKE) --no-print-directory vote-proof vote-proof-bad
	$(MAKE) --no-print-directory ci-revision REVISION=base
	$(MAKE) --no-print-directory ci-revision REVISION=final

# Sign-off of one revision on its routed layout. The power sources follow the
# routed straps, so the committed copy must still match them.
signoff-revision: layout check-floorplan
	python3 scripts/power_sources.py --def $(LAYOUT_DIR)/final.def --out build/power_sources_$(BUILD_NAME).toml
	diff -q signoff/power_sources.toml build/power_sources_$(BUILD_NAME).toml
	signoff run $(SIGNOFF_CONFIG) -j 7 --out build/signoff/$(BUILD_NAME) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks

# The whole sign-off from a clean checkout, both revisions. With make -j 2 the
# two layouts and then the two sign-off runs go side by side; the final
# revision's frozen outline and pins are judged against the base's routed layout.
layout-base:
	$(MAKE) --no-print-directory layout REVISION=base

layout-final: final-source
	$(MAKE) --no-print-directory layout REVISION=final

signoff-base: layout-base
	$(MAKE) --no-print-directory signoff-revision REVISION=base

signoff-final: layout-final layout-base
	$(MAKE) --no-print-directory signoff-revision REVISION=final
	$(MAKE) --no-print-directory vote-proof

signoff: signoff-base signoff-final

# Views for the chip's integration, read back and checked
# Each revision's views are read back, and each check must fail on its bad input.
# The two abstracts must then agree in size, pins and pin shapes.
handoff-revision: layout
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-check handoff-check-bad

handoff: layout-base layout-final
	$(MAKE) --no-print-directory handoff-revision REVISION=base
	$(MAKE) --no-print-directory handoff-revision REVISION=final
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-lef-compare handoff-lef-compare-bad handoff-pins
	$(MAKE) --no-print-directory -f flow/handoff.mk antenna-deck
	$(MAKE) --no-print-directory -j 3 handoff-antenna-base handoff-antenna-final handoff-antenna-bad

# The stricter antenna deck on each revision's GDS, and on the base's without
# its diodes. Each run takes about ten minutes on one core, so the three go
# side by side.
handoff-antenna-base handoff-antenna-bad: REVISION := base
handoff-antenna-final: REVISION := final

handoff-antenna-base handoff-antenna-final:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-antenna REVISION=$(REVISION)

handoff-antenna-bad:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-antenna-bad REVISION=$(REVISION)

# Documents from the two sign-off runs: the change note and each revision's
# report excerpts. RUN names the run and COMMIT the commit that it built.
documents:
	python3 scripts/change_note.py --commit $(COMMIT) --out doc/change_note.rst \
	    --base-run $(RUN) --base-signoff build/signoff/cac --base-synth build/synth/cac.v \
	    --base-placed build/flow/cac/placed --base-def build/flow/cac/final.def \
	    --final-run $(RUN) --final-signoff build/signoff/cac_final --final-synth build/synth_final/cac.v \
	    --final-placed build/flow/cac_final/placed --final-def build/flow/cac_final/final.def
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-excerpts REVISION=base SIGNOFF_DIR=build/signoff/cac COMMIT=$(COMMIT)
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-excerpts REVISION=final SIGNOFF_DIR=build/signoff/cac_final COMMIT=$(COMMIT)

clean:
	rm -rf build/final build/synth build/synth_final build/flow build/eq build/signoff build/checks \
	    build/handoff build/handoff_bad build/eco_diff
