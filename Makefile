# Adelboden-CAC: build, checks and sign-off of the block cac
SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/cac.toml
PLACED_DEF := build/flow/cac/placed.def

.PHONY: ci bench place layout handoff signoff early check-floorplan equivalence-placed ci-own-checks clean

# Function checks: lock, design, bench, mutants and coverage
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j $(THREADS)

# Layout through global placement
place: synth
	$(MAKE) --no-print-directory -f flow/flow.mk place

# Layout to GDS, with the ECO stage
layout: synth
	$(MAKE) --no-print-directory -f flow/flow.mk final NUM_CORES=8

# Views for the chip's integration, read back and checked
handoff: layout
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-check

# The whole sign-off from a clean checkout: layout, the sign-off command and the own checks.
# The power sources follow the routed straps, so the committed copy must still match them.
signoff: layout check-floorplan
	python3 scripts/power_sources.py --def build/flow/cac/final.def --out build/power_sources.toml
	diff -q signoff/power_sources.toml build/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/full $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(THREADS)

# Floorplan and scan targets on the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --def $(PLACED_DEF)

# Equivalence of the placed netlist with the RTL
equivalence-placed: place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=build/flow/cac/placed.v

ci: bench place early check-floorplan equivalence-placed ci-own-checks

# Own checks that need no routed layout, and each one's bad input
ci-own-checks: place
	$(MAKE) --no-print-directory scan-sim reset-x reset-x-netlist sram-supply own-checks-bad

clean:
	rm -rf build/synth build/flow build/eq build/signoff
