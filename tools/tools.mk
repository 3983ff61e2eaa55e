# Tool commands for the block cac, included by the project's Makefile.
# Targets: synth, equivalence (also eqcheck), equivalence-bad.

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

FLOW_SDC ?= constraints/flow.sdc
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
# $(call eq_run,NETLIST,FOLDER)
eq_run = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) THREADS=$(THREADS) \
	tools/eqcheck.sh $(TOP) $(1) $(2) \
	$(SYNTH_STAGES) $(EQ_WALL_S) $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB) -- $(RTL_FILES) \
	$(if $(WINDOW_WIDTH),-G WINDOW_WIDTH=$(WINDOW_WIDTH))

eqcheck: $(EQ_NETLIST)
	$(call eq_run,$(EQ_NETLIST),$(abspath $(EQ_DIR))/$(EQ_NAME))

# The same comparison on a copy of the netlist in which the first synthesized
# NAND2 is a NOR2, which has the same pins. Only a difference found passes.
EQ_BAD_DIR := build/eq/$(BUILD_NAME)_bad
EQ_BAD_NETLIST := $(EQ_BAD_DIR)/$(EQ_NAME)_nor.v

.PHONY: equivalence-bad
equivalence-bad: $(EQ_NETLIST)
	rm -rf $(EQ_BAD_DIR)
	mkdir -p $(EQ_BAD_DIR)
	sed '0,/^ sg13g2_nand2_1 _/s// sg13g2_nor2_1 _/' $(EQ_NETLIST) > $(EQ_BAD_NETLIST)
	@test "$$(diff $(EQ_NETLIST) $(EQ_BAD_NETLIST) | grep -c '^>')" = 1 || \
	    { echo "equivalence-bad: no NAND2 to change in $(EQ_NETLIST)"; exit 1; }
	@status=0; $(call eq_run,$(EQ_BAD_NETLIST),$(abspath $(EQ_BAD_DIR))/run) \
	    > $(EQ_BAD_DIR)/run.out 2>&1 || status=$$?; \
	cat $(EQ_BAD_DIR)/run.out; \
	verdict=$$(grep -o 'Verdict: .*' $(EQ_BAD_DIR)/run.out | head -1); \
	case "$$status:$$verdict" in \
	    "1:Verdict: NOT-EQUIVALENT (exit 1)"*) echo "equivalence-bad: the changed netlist fails as it must: $$verdict";; \
	    *) echo "equivalence-bad: no difference found (exit $$status): $${verdict:-no verdict}"; exit 1;; \
	esac

# Base and final cac_vote, on the choice outputs
VOTE_DIR := build/eq/vote
VOTE_BAD_DIR := build/eq/vote_bad
VOTE_WALL_S ?= 600
VOTE_GOLDEN := rtl/cac_vote.sv rtl/cac_clock_gate.sv
VOTE_REVISED_GATE := build/final/rtl/cac_clock_gate.sv

.PHONY: vote-proof vote-proof-bad

# $(call vote_proof,FOLDER,FINAL_VOTE)
vote_proof = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) THREADS=$(THREADS) \
	tools/vote_proof.sh $(abspath $(1)) $(VOTE_WALL_S) $(CELL_SLOW_LIB) \
	$(VOTE_GOLDEN) $(2) $(VOTE_REVISED_GATE)

vote-proof: build/final/design.json
	$(call vote_proof,$(VOTE_DIR),build/final/rtl/cac_vote.sv)

# The copy wants a lead above the margin, not one that reaches it, so a tie at
# a margin of 0 keeps the previous choice. Only a difference found between the
# two revisions passes here.
vote-proof-bad: build/final/design.json
	rm -rf $(VOTE_BAD_DIR)
	mkdir -p $(VOTE_BAD_DIR)
	sed 's/(lead >= margin)/(lead > margin)/' build/final/rtl/cac_vote.sv > $(VOTE_BAD_DIR)/cac_vote.sv
	@test "$$(grep -c '(lead > margin)' $(VOTE_BAD_DIR)/cac_vote.sv)" = 1 || \
	    { echo "vote-proof-bad: the margin test was not found in build/final/rtl/cac_vote.sv"; exit 1; }
	@status=0; $(call vote_proof,$(VOTE_BAD_DIR)/proof,$(VOTE_BAD_DIR)/cac_vote.sv) \
	    > $(VOTE_BAD_DIR)/proof.out 2>&1 || status=$$?; \
	cat $(VOTE_BAD_DIR)/proof.out; \
	verdict=$$(sed -n 's/^vote-proof: base RTL against final netlist[^:]*: //p' $(VOTE_BAD_DIR)/proof.out); \
	case "$$status:$$verdict" in \
	    "1:Verdict: NOT-EQUIVALENT (exit 1)"*) echo "vote-proof-bad: the proof fails as it must: $$verdict";; \
	    *) echo "vote-proof-bad: no difference found (exit $$status): $${verdict:-no verdict}"; exit 1;; \
	esac
