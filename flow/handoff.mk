# Views of the final layout for the chip's integration
#
#   make -f flow/handoff.mk handoff | handoff-check

ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
include $(ROOT)/tools/tools.mk
.DEFAULT_GOAL := handoff
SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(ROOT)/build/flow
HANDOFF_DIR ?= $(ROOT)/build/handoff

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cac/base
LAYOUT = $(WORK_HOME)/cac
ODB = $(RESULTS)/7_eco.odb
LOGS = $(HANDOFF_DIR)/logs
LIB_DIR = $(PLATFORM_DIR)/lib

.PHONY: handoff handoff-check
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# Corners
# The kit has no SRAM view at -40 C, so the fast corner takes the one at -55 C
# as the layout flow and sign-off do. The typical corner's wires are the
# flow's nominal extraction, which the other two scale by 1.12 and 0.88.
CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODES = func shift

LIBS_slow_1p08V_125C = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
LIBS_typ_1p20V_25C = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
LIBS_fast_1p32V_m40C = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib

SPEF_slow_1p08V_125C = $(RESULTS)/7_eco_slow.spef
SPEF_typ_1p20V_25C = $(RESULTS)/7_eco.spef
SPEF_fast_1p32V_m40C = $(RESULTS)/7_eco_fast.spef

VIEWS = cac.gds cac.lef cac.v $(CORNERS:%=cac_%.lib) $(CORNERS:%=cac_%.spef) $(MODES:%=cac_%.sdc)

handoff: $(HANDOFF_DIR)/MANIFEST

# Layout and netlist
$(HANDOFF_DIR)/cac.gds: $(LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cac.v: $(LAYOUT)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cac_%.spef: $$(SPEF_$$*)
	mkdir -p $(@D)
	cp $< $@

# Abstract and timing views
$(HANDOFF_DIR)/cac.lef: $(ODB) $(ROOT)/flow/handoff.tcl
	mkdir -p $(@D) $(LOGS)
	LIB_FILES="$(LIBS_slow_1p08V_125C)" ODB_FILE=$(ODB) LEF_FILE=$@ \
	$(OPENROAD_EXE) -exit -threads $(THREADS) $(ROOT)/flow/handoff.tcl > $(LOGS)/cac_lef.log 2>&1 \
	    || { tail -20 $(LOGS)/cac_lef.log; exit 1; }

$(HANDOFF_DIR)/cac_%.lib: $(ODB) $$(SPEF_$$*) $(ROOT)/flow/handoff.tcl $(wildcard $(ROOT)/constraints/*.sdc)
	mkdir -p $(@D) $(LOGS)
	CORNER=$* LIB_FILES="$(LIBS_$*)" ODB_FILE=$(ODB) SPEF_FILE=$(SPEF_$*) \
	SDC_FILE=$(ROOT)/constraints/handoff.sdc LIBERTY_FILE=$@ \
	$(OPENROAD_EXE) -exit -threads $(THREADS) $(ROOT)/flow/handoff.tcl > $(LOGS)/cac_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/cac_$*.log; exit 1; }
	@grep '^worst slack' $(LOGS)/cac_$*.log | sed 's/^/$*: /'

# Mode constraints
$(HANDOFF_DIR)/cac_%.sdc: $(ROOT)/constraints/%.sdc $(ODB) $(SPEF_slow_1p08V_125C) $(SPEF_fast_1p32V_m40C) \
  $(ROOT)/flow/handoff_sdc.tcl $(wildcard $(ROOT)/constraints/*.sdc)
	mkdir -p $(@D) $(LOGS)
	SLOW_LIB_FILES="$(LIBS_slow_1p08V_125C)" FAST_LIB_FILES="$(LIBS_fast_1p32V_m40C)" ODB_FILE=$(ODB) \
	SLOW_SPEF_FILE=$(SPEF_slow_1p08V_125C) FAST_SPEF_FILE=$(SPEF_fast_1p32V_m40C) \
	MODE_SDC=$< OUTPUT_SDC=$@ \
	$(OPENROAD_EXE) -exit -threads $(THREADS) $(ROOT)/flow/handoff_sdc.tcl > $(LOGS)/cac_$*_sdc.log 2>&1 \
	    || { tail -20 $(LOGS)/cac_$*_sdc.log; exit 1; }

# Manifest
# Sources are named from the layout's work folder.
source_of = $(patsubst $(WORK_HOME)/%,%,$(1))
$(HANDOFF_DIR)/MANIFEST: $(VIEWS:%=$(HANDOFF_DIR)/%)
	@{ echo "Views of the block cac from the final layout in $(call source_of,$(patsubst $(ROOT)/%,%,$(WORK_HOME)))."; \
	  echo; \
	  printf '%-26s %s\n' \
	    File Source \
	    cac.gds "$(call source_of,$(LAYOUT)/final.gds)" \
	    cac.lef "abstract of $(call source_of,$(ODB))" \
	    cac.v "$(call source_of,$(LAYOUT)/final.v)" \
	    $(foreach corner,$(CORNERS), \
	      cac_$(corner).lib "timing model of $(notdir $(ODB)) with $(notdir $(SPEF_$(corner))) and constraints/handoff.sdc") \
	    $(foreach corner,$(CORNERS),cac_$(corner).spef "$(call source_of,$(SPEF_$(corner)))") \
	    $(foreach mode,$(MODES),cac_$(mode).sdc "constraints/$(mode).sdc with the files it sources written in"); \
	  echo; \
	  echo "The typical parasitics are the nominal extraction, which the slow and fast ones scale by 1.12 and 0.88."; \
	  echo "The fast timing view uses the SRAM's view at -55 C, the nearest that the kit has."; \
	} > $@
	@cat $@

# Checks
# The views are read back in the open OpenROAD, as the integrator will.
CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) CORNERS="$(CORNERS)" LIB_FILES="$(LIBS_slow_1p08V_125C)" \
	LEF_FILES="$(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(SRAM).lef)" \
	DEF_FILE=$(LAYOUT)/final.def

handoff-check: handoff
	$(CHECK_ENV) openroad -no_splash -exit -threads $(THREADS) $(ROOT)/flow/handoff_check.tcl 2>&1 \
	    | tee $(LOGS)/check_views.log
	$(foreach mode,$(MODES),$(CHECK_ENV) SDC_FILE=$(HANDOFF_DIR)/cac_$(mode).sdc \
	    openroad -no_splash -exit -threads $(THREADS) $(ROOT)/flow/handoff_check.tcl 2>&1 \
	    | tee $(LOGS)/check_$(mode).log;)
	if grep -h "^FAIL" $(LOGS)/check_*.log; then exit 1; fi
