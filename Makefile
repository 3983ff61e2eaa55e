# Adelboden-CAC: build, checks and sign-off of the block cac, all revisions
#
# The targets below act on one revision, REVISION=base (the default), final,
# base_mbist, final_mbist or final_mbist_141, the 141 MHz speed grade. ci,
# signoff and handoff build and check all five.
SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/$(BUILD_NAME).toml
PLACED_DEF := $(LAYOUT_DIR)/placed.def
FINAL_PATCH := eco/final.patch
MBIST_PATCH := eco/mbist.patch
FINAL_MBIST_PATCH := eco/final_mbist.patch
GRADE_PATCH := eco/final_mbist_141.patch

# Floorplan target of each revision's scan netlist, in percent of the core
# outside the macros. The test revisions' targets come from their trial
# synthesis (run record syn-03).
UTILIZATION_base := 50
UTILIZATION_final := 54
UTILIZATION_base_mbist := 53
UTILIZATION_final_mbist := 57
UTILIZATION_final_mbist_141 := 57

.PHONY: ci bench place layout handoff signoff early check-floorplan spare-map equivalence-placed equivalence-routed ci-own-checks clean
.PHONY: final-source eco-patch ci-revision layout-base layout-final signoff-base signoff-final signoff-revision
.PHONY: handoff-revision documents grade-snapshot handoff-antenna-base handoff-antenna-final handoff-antenna-bad
.PHONY: handoff-antenna-base_mbist handoff-antenna-final_mbist handoff-antenna-final_mbist_141
.PHONY: mbist-source final-mbist-source eco-patch-mbist eco-patch-final-mbist ci-released ci-base_mbist ci-final_mbist
.PHONY: layout-base_mbist layout-final_mbist signoff-base_mbist signoff-final_mbist released-layouts test-power
.PHONY: released-layout-base_mbist released-layout-final_mbist
.PHONY: grade-source eco-patch-grade layout-final_mbist_141 signoff-final_mbist_141 ci-final_mbist_141 sram-power
.PHONY: metal-fix-trial grade-floor grade-floor-bad

# Final revision's sources
# The patch applies to copies of rtl/, model/, tb/ and design.json, so the base
# keeps its frozen files and rebuilds exactly.
final-source: build/final/design.json

build/final/design.json: $(FINAL_PATCH) design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf build/final
	mkdir -p build/final
	cp -r rtl model tb design.json build/final/
	patch -p1 -s -d build/final < $(FINAL_PATCH)

# Test revisions' sources
# Each memory test patch applies to a copy of its released revision's sources.
mbist-source: build/base_mbist/design.json

final-mbist-source: build/final_mbist/design.json

build/base_mbist/design.json: $(MBIST_PATCH) design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf build/base_mbist
	mkdir -p build/base_mbist
	cp -r rtl model tb design.json build/base_mbist/
	patch -p1 -s -d build/base_mbist < $(MBIST_PATCH)

build/final_mbist/design.json: $(FINAL_MBIST_PATCH) build/final/design.json
	rm -rf build/final_mbist
	mkdir -p build/final_mbist
	cp -r build/final/rtl build/final/model build/final/tb build/final/design.json build/final_mbist/
	patch -p1 -s -d build/final_mbist < $(FINAL_MBIST_PATCH)

# The 141 MHz speed grade's sources: final_mbist's with one more patch
grade-source: build/final_mbist_141/design.json

build/final_mbist_141/design.json: $(GRADE_PATCH) build/final_mbist/design.json
	rm -rf build/final_mbist_141
	mkdir -p build/final_mbist_141
	cp -r build/final_mbist/rtl build/final_mbist/model build/final_mbist/tb build/final_mbist/design.json build/final_mbist_141/
	patch -p1 -s -d build/final_mbist_141 < $(GRADE_PATCH)

# A patch is written from a working copy of the same four, whose design.json
# names its files inside the working copy.
# $(call eco_patch,SOURCES,WORK,APPLIED_IN,PATCH,FIRST_LINE)
define eco_patch
	rm -rf build/eco_diff
	mkdir -p build/eco_diff/a build/eco_diff/b
	cp -r $(1)/rtl $(1)/model $(1)/tb $(1)/design.json build/eco_diff/a/
	cp -r $(2)/rtl $(2)/model $(2)/tb build/eco_diff/b/
	sed 's|$(2)/|$(3)/|' $(2)/design.json > build/eco_diff/b/design.json
	{ echo "$(5)"; cd build/eco_diff && diff -ruN a b; test $$? -eq 1; } > $(4)
endef

ECO_WORK ?= build/final_work
MBIST_WORK ?= build/base_mbist_work
FINAL_MBIST_WORK ?= build/final_mbist_work
GRADE_WORK ?= build/final_mbist_141_work

eco-patch:
	$(call eco_patch,.,$(ECO_WORK),build/final,$(FINAL_PATCH),Final revision of cac: fringe desaturation. Written by make eco-patch.)

eco-patch-mbist:
	$(call eco_patch,.,$(MBIST_WORK),build/base_mbist,$(MBIST_PATCH),Test revision base_mbist of cac: memory self-test. Written by make eco-patch-mbist.)

eco-patch-final-mbist: build/final/design.json
	$(call eco_patch,build/final,$(FINAL_MBIST_WORK),build/final_mbist,$(FINAL_MBIST_PATCH),Test revision final_mbist of cac: memory self-test. Written by make eco-patch-final-mbist.)

eco-patch-grade: build/final_mbist/design.json
	$(call eco_patch,build/final_mbist,$(GRADE_WORK),build/final_mbist_141,$(GRADE_PATCH),Speed grade final_mbist_141 of cac: final_mbist at 141 MHz. Written by make eco-patch-grade.)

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

# Floorplan and scan targets on the placed design, and in the speed grade
# every logic cell's distance to the spare clusters
check-floorplan: place
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	    --utilization $(UTILIZATION_$(REVISION)) $(if $(SPARE_REVISION),--spares)

# Map and picture of the speed grade's spare cells for the hand-off, from its
# routed layout
spare-map:
	$(call need,$(LAYOUT_DIR)/final.def)
	python3 scripts/spare_map.py --def $(LAYOUT_DIR)/final.def --out $(LAYOUT_DIR)/spare_map.rst
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(LAYOUT_DIR)/final.def IMAGE_FILE=$(LAYOUT_DIR)/spares.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/spare_image.tcl

# Equivalence of the placed netlist with the RTL
equivalence-placed: place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LAYOUT_DIR)/placed.v

# Own checks that need no routed layout, and each one's bad input
ci-own-checks: place
	$(MAKE) --no-print-directory scan-sim reset-x reset-x-netlist status-transfer sram-supply \
	    $(if $(filter-out base,$(REVISION)),sram-places) own-checks-bad

ci-revision: bench place early check-floorplan equivalence-placed ci-own-checks

ci-base_mbist ci-final_mbist ci-final_mbist_141: ci-%:
	$(MAKE) --no-print-directory ci-revision REVISION=$*

# Release 1.0 in CI: its RTL, bench and model are locked and its layout
# scripts act on it as released, so CI repeats its lock, design and bench
# checks, and places the base, whose SRAMs the test revisions are held to.
# The status transfer check and its bad input need no layout, so both
# released revisions run them here.
ci-released: final-source
	signoff run signoff/cac.toml --only lock,design,bench --out build/signoff/cac_bench -j $(THREADS)
	signoff run signoff/cac_final.toml --only lock,design,bench --out build/signoff/cac_final_bench -j $(THREADS)
	$(MAKE) --no-print-directory status-transfer status-transfer-bad REVISION=base
	$(MAKE) --no-print-directory status-transfer status-transfer-bad REVISION=final
	$(MAKE) --no-print-directory place REVISION=base

# CI: the test revisions and the speed grade to global placement side by
# side, with their function and own checks, after release 1.0's checks. The
# final revision's vote choice is proven equal to the base's.
ci: final-source mbist-source final-mbist-source grade-source
	$(MAKE) --no-print-directory vote-proof vote-proof-bad
	$(MAKE) --no-print-directory ci-released
	$(MAKE) --no-print-directory -j 3 ci-base_mbist ci-final_mbist ci-final_mbist_141

# Sign-off of one revision on its routed layout. The power sources follow the
# routed straps, so the committed copy must still match them. The SRAM lead
# check needs the routed layout, so its bad input runs here and not in CI.
signoff-revision: layout check-floorplan
	python3 scripts/power_sources.py --def $(LAYOUT_DIR)/final.def --out build/power_sources_$(BUILD_NAME).toml
	diff -q signoff/power_sources.toml build/power_sources_$(BUILD_NAME).toml
	signoff run $(SIGNOFF_CONFIG) -j 7 --out build/signoff/$(BUILD_NAME) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory sram-lead-bad
	$(MAKE) --no-print-directory equivalence-routed

# The routed netlist against the RTL, in the equivalence checker: the sign-off
# command's own comparison leaves some compare points to random simulation.
# A copy with one gate changed must fail.
equivalence-routed: layout
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory equivalence-bad EQ_NETLIST=$(LAYOUT_DIR)/final.v

# The whole sign-off from a clean checkout, all five revisions. With make -j 2
# two layouts and then two sign-off runs go side by side. The other revisions'
# frozen outline and pins are judged against the base's routed layout.
layout-base:
	$(MAKE) --no-print-directory layout REVISION=base

layout-final: final-source
	$(MAKE) --no-print-directory layout REVISION=final

layout-base_mbist: mbist-source
	$(MAKE) --no-print-directory layout REVISION=base_mbist

layout-final_mbist: final-mbist-source
	$(MAKE) --no-print-directory layout REVISION=final_mbist

layout-final_mbist_141: grade-source
	$(MAKE) --no-print-directory layout REVISION=final_mbist_141

signoff-base: layout-base
	$(MAKE) --no-print-directory signoff-revision REVISION=base

signoff-final: layout-final layout-base
	$(MAKE) --no-print-directory signoff-revision REVISION=final
	$(MAKE) --no-print-directory vote-proof

signoff-base_mbist signoff-final_mbist: signoff-%: layout-% layout-base
	$(MAKE) --no-print-directory signoff-revision REVISION=$*
	$(MAKE) --no-print-directory test-power REVISION=$*

signoff-final_mbist_141: layout-final_mbist_141 layout-base
	$(MAKE) --no-print-directory signoff-revision REVISION=final_mbist_141
	$(MAKE) --no-print-directory test-power REVISION=final_mbist_141
	$(MAKE) --no-print-directory sram-power REVISION=final_mbist_141
	$(MAKE) --no-print-directory metal-fix-trial
	$(MAKE) --no-print-directory grade-floor-bad
	$(MAKE) --no-print-directory grade-floor

signoff: signoff-base signoff-final signoff-base_mbist signoff-final_mbist signoff-final_mbist_141

# Released routed layouts against the checksums of their release run. These
# hold at the release commits (release 1.3, e7e5587, for all four); the status
# transfer's and the memory test's mend after it changes every revision's RTL,
# so make signoff no longer runs them. The bad input is a copy of the first DEF
# with one coordinate changed, which must fail.
# $(call released_check,SUMS,DEFS,BAD_FOLDER)
define released_check
	grep -E ' ($(subst $(space),|,$(2)))$$' $(1) | sha256sum --check --strict
	test $$(grep -c -E ' ($(subst $(space),|,$(2)))$$' $(1)) -eq $(words $(2))
	rm -rf $(3)
	mkdir -p $(3)/$(dir $(firstword $(2)))
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(firstword $(2)) > $(3)/$(firstword $(2))
	if grep ' $(firstword $(2))$$' $(1) | (cd $(3) && sha256sum --check --strict --quiet) 2>/dev/null; then \
	    echo "$@: a changed DEF passed"; exit 1; \
	else \
	    echo "$@: a changed DEF fails as it must"; \
	fi
endef

space := $(subst ,, )

# Release 1.0's two layouts, against run release-1.0
RELEASED_SUMS := runs/release-1.0.sha256

released-layouts: layout-base layout-final
	$(call released_check,$(RELEASED_SUMS),build/flow/cac/final.def build/flow/cac_final/final.def,build/released_bad)

# Each test revision's layout, against run release-1.1
RELEASED_MBIST_SUMS := runs/release-1.1.sha256
RELEASED_DEF_base_mbist := build/flow/cac_mbist/final.def
RELEASED_DEF_final_mbist := build/flow/cac_final_mbist/final.def

released-layout-base_mbist released-layout-final_mbist: released-layout-%: layout-%
	$(call released_check,$(RELEASED_MBIST_SUMS),$(RELEASED_DEF_$*),build/released_bad_$*)

# The memory test's own power and static IR drop, from the activity of the
# bench run test=mbist, on the routed test revision
test-power:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_run=test=mbist -j 7 --out build/signoff/$(BUILD_NAME)_test_power

# SRAM power of the speed grade's two power runs, from the bench's access
# counts and the Liberty's energy per access at the power corner
SRAM_TYP_LIB := $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
PIX_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
SRAM_IR_DIR = build/sram_ir

# Sign-off's power analysis undercounts the SRAM accesses, so the static drop
# is worked out again with every macro topped up to a busy macro's power from
# the counts. In the workload the eight macros share the accesses; in the
# memory test four are busy at a time, and taking all eight as busy bounds
# the drop of either group.
sram-power:
	mkdir -p $(SRAM_IR_DIR)
	python3 scripts/sram_power.py --log build/signoff/$(BUILD_NAME)/activity/run.log \
	    --liberty $(SRAM_TYP_LIB) --period $(PIX_PERIOD) --instances build/signoff/$(BUILD_NAME)/power/instances.tsv \
	    --include $(SIGNOFF_CONFIG) --config $(SRAM_IR_DIR)/$(BUILD_NAME).toml
	python3 scripts/sram_power.py --log build/signoff/$(BUILD_NAME)_test_power/activity/run.log \
	    --liberty $(SRAM_TYP_LIB) --period $(PIX_PERIOD) --instances build/signoff/$(BUILD_NAME)_test_power/power/instances.tsv \
	    --busy 4 --include $(SIGNOFF_CONFIG) --config $(SRAM_IR_DIR)/$(BUILD_NAME)_test.toml
	signoff run $(SRAM_IR_DIR)/$(BUILD_NAME).toml --only power,ir -j 7 --out build/signoff/$(BUILD_NAME)_sram_ir
	signoff run $(SRAM_IR_DIR)/$(BUILD_NAME)_test.toml --only power,ir -D power_run=test=mbist -j 7 \
	    --out build/signoff/$(BUILD_NAME)_test_sram_ir

# Metal fix trial of the speed grade on a copy of its routed layout, then
# sign-off's timer on the start and on the trial, and the frozen check that
# only metal changed. Sign-off exits with 1 when a slack is negative, and
# the trial is there to measure such losses, so an exit of 1 is accepted.
# The table then fails unless both slack checks ran and the frozen check
# passed.
METAL_FIX_CONFIG := signoff/cac_final_mbist_141_metal_fix.toml
METAL_FIX_DIR := build/flow/cac_final_mbist_141_metal_fix
METAL_FIX_SIGNOFF := build/signoff/cac_final_mbist_141_metal_fix
METAL_FIX_COST_NS := 0.7

metal-fix-trial:
	$(MAKE) --no-print-directory -f flow/flow.mk metal-fix-trial REVISION=final_mbist_141
	status=0; signoff run $(METAL_FIX_CONFIG) -D layout=build/flow/cac_final_mbist_141/final.def --only slack \
	    --out $(METAL_FIX_SIGNOFF)_start -j $(THREADS) || status=$$?; test $$status -le 1
	status=0; signoff run $(METAL_FIX_CONFIG) --only slack,frozen \
	    --out $(METAL_FIX_SIGNOFF) -j $(THREADS) || status=$$?; test $$status -le 1
	python3 scripts/metal_fix_table.py --trial $(METAL_FIX_DIR)/metal_fix.tsv \
	    --start-signoff $(METAL_FIX_SIGNOFF)_start --trial-signoff $(METAL_FIX_SIGNOFF) \
	    --cost $(METAL_FIX_COST_NS) --out $(METAL_FIX_DIR)/metal_fix_table.txt

# The speed grade against release 1.3's layout: the placed design's worst
# setup slack, the SRAM capture registers left out, and each stage's slack
# after the far spare of the metal fix trial (signoff/grade_floor.tsv). The
# bad inputs are the placed reports and trial tables of runs signoff-08 and
# signoff-09, whose layouts fell behind on seven and on three stages of the
# trial.
GRADE_FLOOR := signoff/grade_floor.tsv
GRADE_FLOOR_BAD := tests/cases/grade_floor
GRADE_FLOOR_BAD_RUNS := signoff-08 signoff-09
GRADE_PLACED_REPORT := build/flow/cac_final_mbist_141/stages_placed.txt

grade-floor:
	$(MAKE) --no-print-directory -f flow/flow.mk stages REVISION=final_mbist_141
	python3 scripts/check_grade_floor.py --floor $(GRADE_FLOOR) --placed $(GRADE_PLACED_REPORT) \
	    --trial $(METAL_FIX_DIR)/metal_fix_table.txt

grade-floor-bad:
	@mkdir -p build/checks
	@for run in $(GRADE_FLOOR_BAD_RUNS); do \
	    log=build/checks/grade_floor_bad_$$run.log; \
	    if python3 scripts/check_grade_floor.py --floor $(GRADE_FLOOR) --placed $(GRADE_FLOOR_BAD)/$$run/stages_placed.txt \
	        --trial $(GRADE_FLOOR_BAD)/$$run/metal_fix_table.txt > $$log; then \
	        echo "grade-floor-bad: run $$run's layout passed"; exit 1; fi; \
	    grep -q "FAIL: worse than release 1.3" $$log || \
	        { cat $$log; echo "grade-floor-bad: run $$run's layout failed without a finding"; exit 1; }; \
	    echo "grade-floor-bad: run $$run's layout fails as it must: $$(grep FAIL $$log)"; \
	done

# Views for the chip's integration, read back and checked
# Each revision's views are read back, and each check must fail on its bad input.
# The two abstracts must then agree in size, pins and pin shapes.
handoff-revision: layout
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-check handoff-check-bad

handoff: layout-base layout-final layout-base_mbist layout-final_mbist layout-final_mbist_141
	$(MAKE) --no-print-directory handoff-revision REVISION=base
	$(MAKE) --no-print-directory handoff-revision REVISION=final
	$(MAKE) --no-print-directory handoff-revision REVISION=base_mbist
	$(MAKE) --no-print-directory handoff-revision REVISION=final_mbist
	$(MAKE) --no-print-directory handoff-revision REVISION=final_mbist_141
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-lef-compare handoff-lef-compare-bad handoff-pins
	$(MAKE) --no-print-directory -f flow/handoff.mk antenna-deck
	$(MAKE) --no-print-directory -j 6 handoff-antenna-base handoff-antenna-final \
	    handoff-antenna-base_mbist handoff-antenna-final_mbist handoff-antenna-final_mbist_141 handoff-antenna-bad

# The stricter antenna deck on each revision's GDS, and on the base's without
# its diodes. Each run takes about ten minutes on one core, so the six go
# side by side.
handoff-antenna-bad: REVISION := base

handoff-antenna-base handoff-antenna-final handoff-antenna-base_mbist handoff-antenna-final_mbist handoff-antenna-final_mbist_141: handoff-antenna-%:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-antenna REVISION=$*

handoff-antenna-bad:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-antenna-bad REVISION=$(REVISION)

# Documents from the sign-off runs: the change notes and each revision's
# report excerpts. RUN names the run and COMMIT the commit that it built.
documents:
	python3 scripts/change_note.py --commit $(COMMIT) --out doc/change_note.rst \
	    --base-run $(RUN) --base-signoff build/signoff/cac --base-synth build/synth/cac.v \
	    --base-placed build/flow/cac/placed --base-def build/flow/cac/final.def \
	    --final-run $(RUN) --final-signoff build/signoff/cac_final --final-synth build/synth_final/cac.v \
	    --final-placed build/flow/cac_final/placed --final-def build/flow/cac_final/final.def
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-excerpts REVISION=base SIGNOFF_DIR=build/signoff/cac COMMIT=$(COMMIT)
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-excerpts REVISION=final SIGNOFF_DIR=build/signoff/cac_final COMMIT=$(COMMIT)
	python3 scripts/change_note.py --note base_mbist --commit $(COMMIT) --out doc/change_note_mbist.rst \
	    --base-run $(RUN) --base-signoff build/signoff/cac --base-synth build/synth/cac.v \
	    --base-placed build/flow/cac/placed --base-def build/flow/cac/final.def \
	    --base-mbist-run $(RUN) --base-mbist-signoff build/signoff/cac_mbist --base-mbist-synth build/synth_mbist/cac.v \
	    --base-mbist-placed build/flow/cac_mbist/placed --base-mbist-def build/flow/cac_mbist/final.def
	python3 scripts/change_note.py --note final_mbist --commit $(COMMIT) --out doc/change_note_final_mbist.rst \
	    --final-run $(RUN) --final-signoff build/signoff/cac_final --final-synth build/synth_final/cac.v \
	    --final-placed build/flow/cac_final/placed --final-def build/flow/cac_final/final.def \
	    --final-mbist-run $(RUN) --final-mbist-signoff build/signoff/cac_final_mbist \
	    --final-mbist-synth build/synth_final_mbist/cac.v --final-mbist-placed build/flow/cac_final_mbist/placed \
	    --final-mbist-def build/flow/cac_final_mbist/final.def
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-excerpts REVISION=base_mbist SIGNOFF_DIR=build/signoff/cac_mbist COMMIT=$(COMMIT)
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-excerpts REVISION=final_mbist SIGNOFF_DIR=build/signoff/cac_final_mbist COMMIT=$(COMMIT)
	$(MAKE) --no-print-directory -f flow/flow.mk stages-final REVISION=final_mbist
	$(MAKE) --no-print-directory -f flow/flow.mk stages-final REVISION=final_mbist_141
	python3 scripts/change_note.py --note final_mbist_141 --commit $(COMMIT) --out doc/change_note_final_mbist_141.rst \
	    --final-mbist-run $(RUN) --final-mbist-signoff build/signoff/cac_final_mbist \
	    --final-mbist-synth build/synth_final_mbist/cac.v --final-mbist-placed build/flow/cac_final_mbist/placed \
	    --final-mbist-def build/flow/cac_final_mbist/final.def --final-mbist-stages build/flow/cac_final_mbist/stages_final.txt \
	    --final-mbist-141-run $(RUN) --final-mbist-141-signoff build/signoff/cac_final_mbist_141 \
	    --final-mbist-141-synth build/synth_final_mbist_141/cac.v --final-mbist-141-placed build/flow/cac_final_mbist_141/placed \
	    --final-mbist-141-def build/flow/cac_final_mbist_141/final.def \
	    --final-mbist-141-stages build/flow/cac_final_mbist_141/stages_final.txt
	python3 scripts/change_note.py --note grade_tapeout --commit $(COMMIT) --out doc/change_note_grade_tapeout.rst \
	    --before-snapshot $(GRADE_SNAPSHOT) \
	    --final-mbist-141-run $(RUN) --final-mbist-141-signoff build/signoff/cac_final_mbist_141 \
	    --final-mbist-141-synth build/synth_final_mbist_141/cac.v --final-mbist-141-placed build/flow/cac_final_mbist_141/placed \
	    --final-mbist-141-def build/flow/cac_final_mbist_141/final.def \
	    --final-mbist-141-stages build/flow/cac_final_mbist_141/stages_final.txt
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-excerpts REVISION=final_mbist_141 SIGNOFF_DIR=build/signoff/cac_final_mbist_141 COMMIT=$(COMMIT)

# Release 1.2's speed grade for the note of release 1.3, whose build replaces
# that layout. The snapshot is written once from a build of run release-1.2
# (commit 347dfb1) with its sign-off and stage report, given as RELEASE_BUILD.
GRADE_SNAPSHOT := doc/handoff/grade_release_1.2.json

grade-snapshot:
	$(if $(RELEASE_BUILD),,$(error grade-snapshot needs RELEASE_BUILD, the build folder of run release-1.2))
	python3 scripts/change_note.py --snapshot final_mbist_141 --commit 347dfb1 --out $(GRADE_SNAPSHOT) \
	    --final-mbist-141-run release-1.2 --final-mbist-141-signoff $(RELEASE_BUILD)/signoff/cac_final_mbist_141 \
	    --final-mbist-141-synth $(RELEASE_BUILD)/synth_final_mbist_141/cac.v \
	    --final-mbist-141-placed $(RELEASE_BUILD)/flow/cac_final_mbist_141/placed \
	    --final-mbist-141-def $(RELEASE_BUILD)/flow/cac_final_mbist_141/final.def \
	    --final-mbist-141-stages $(RELEASE_BUILD)/flow/cac_final_mbist_141/stages_final.txt

clean:
	rm -rf build/final build/synth build/synth_final build/flow build/eq build/signoff build/checks \
	    build/handoff build/handoff_bad build/eco_diff
