# Tool commands for the block cac, included by the project's Makefile.
# Targets: synth, equivalence (also eqcheck).

include $(dir $(lastword $(MAKEFILE_LIST)))../revision.mk

TOP := cac
THREADS ?= 4

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
export OPENROAD_EXE ?= /usr/local/bin/laypnr

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
CELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# The revision's RTL, in the order of its design.json's "files"
RTL_FILES := $(shell [ -f $(DESIGN_JSON) ] && \
    python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

FLOW_SDC := constraints/flow.sdc
SIGNOFF_SDCS := constraints/func.sdc constraints/shift.sdc
SDC_PARTS := $(wildcard constraints/*.sdc)

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages
WINDOW_WIDTH ?=

EQ_DIR := build/eq/$(BUILD_NAME)
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= $(if $(filter $(SYNTH_NETLIST),$(EQ_NETLIST)),synth,$(basename $(notdir $(EQ_NETLIST))))
EQ_WALL_S ?= 3600

.PHONY: synth eqcheck equivalence

equivalence: eqcheck

synth: $(SYNTH_NETLIST)

# gatesyn never writes over a file that it reads, and removes its outputs when a
# run fails, so a failed run leaves no stale netlist behind.
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_PARTS) tools/gatesyn.tcl tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(GATESYN) tools/gatesyn.tcl -files $(SYNTH_DIR)/files.f -out $(SYNTH_DIR) \
	    -sdc $(FLOW_SDC) -threads $(THREADS) \
	    $(if $(WINDOW_WIDTH),-param WINDOW_WIDTH=$(WINDOW_WIDTH)) \
	    > $(SYNTH_DIR)/gatesyn.log 2>&1 || { tail -40 $(SYNTH_DIR)/gatesyn.log; exit 1; }
	@grep -E 'FLOW-04[0-9]|gatesyn.tcl:' $(SYNTH_DIR)/gatesyn.log

# eqcheck refuses paths through a link and inputs in its working folder, so
# the run goes into the real folder behind build/, with its inputs in in/.
eqcheck: $(EQ_NETLIST)
	EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) THREADS=$(THREADS) \
	    tools/eqcheck.sh $(TOP) $(EQ_NETLIST) $(abspath $(EQ_DIR))/$(EQ_NAME) \
	    $(SYNTH_STAGES) $(EQ_WALL_S) $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB) -- $(RTL_FILES) \
	    $(if $(WINDOW_WIDTH),-G WINDOW_WIDTH=$(WINDOW_WIDTH))
