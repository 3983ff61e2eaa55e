# Views of one revision's final layout for the chip's integration
#
#   make -f flow/handoff.mk handoff | handoff-check | handoff-check-bad        (REVISION=base, final, base_mbist, final_mbist or final_mbist_141)
#   make -f flow/handoff.mk handoff-lef-compare | handoff-lef-compare-bad | handoff-pins
#   make -f flow/handoff.mk handoff-excerpts SIGNOFF_DIR=build/signoff/cac COMMIT=... | handoff-excerpts-bad

ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
include $(ROOT)/tools/tools.mk
.DEFAULT_GOAL := handoff
SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(ROOT)/build/flow
HANDOFF_ROOT ?= $(ROOT)/build/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/$(BUILD_NAME)
BAD_DIR ?= $(ROOT)/build/handoff_bad/$(BUILD_NAME)

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cac/$(REVISION)
LAYOUT = $(WORK_HOME)/$(BUILD_NAME)
ODB = $(RESULTS)/7_eco.odb
LOGS = $(HANDOFF_DIR)/logs
LIB_DIR = $(PLATFORM_DIR)/lib
SDC_PARTS = $(wildcard $(ROOT)/constraints/*.sdc)

.PHONY: handoff handoff-check handoff-check-bad handoff-lef-compare handoff-lef-compare-bad handoff-pins
.PHONY: handoff-excerpts handoff-excerpts-bad handoff-antenna handoff-antenna-bad antenna-deck
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# Corners and modes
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

# The functional timing views keep the names that they had before the shift
# views came, cac_<corner>.lib.
FUNC_LIBS = $(CORNERS:%=cac_%.lib)
SHIFT_LIBS = $(CORNERS:%=cac_shift_%.lib)
VIEWS = cac.gds cac.lef cac.v $(FUNC_LIBS) $(SHIFT_LIBS) $(CORNERS:%=cac_%.spef) $(MODES:%=cac_%.sdc)

# The speed grade also hands over the map and picture of its spare cells.
SPARE_VIEWS = $(if $(filter final_mbist_141,$(REVISION)),spare_map.rst spares.png)
VIEWS += $(SPARE_VIEWS)

handoff: $(HANDOFF_DIR)/MANIFEST

# Layout, netlist and parasitics
$(HANDOFF_DIR)/cac.gds: $(LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cac.v: $(ODB) $(ROOT)/flow/handoff_netlist.tcl
	mkdir -p $(@D) $(LOGS)
	ODB_FILE=$(ODB) VERILOG_FILE=$@ \
	$(OPENROAD_EXE) -exit -threads $(THREADS) $(ROOT)/flow/handoff_netlist.tcl > $(LOGS)/cac_v.log 2>&1 \
	    || { tail -20 $(LOGS)/cac_v.log; exit 1; }
	@grep '^cac.v: ' $(LOGS)/cac_v.log

$(HANDOFF_DIR)/cac_%.spef: $$(SPEF_$$*)
	mkdir -p $(@D)
	cp $< $@

# Abstract
$(HANDOFF_DIR)/cac.lef: $(ODB) $(ROOT)/flow/handoff_lef.tcl
	mkdir -p $(@D) $(LOGS)
	ODB_FILE=$(ODB) LEF_FILE=$@ \
	$(OPENROAD_EXE) -exit -threads $(THREADS) $(ROOT)/flow/handoff_lef.tcl > $(LOGS)/cac_lef.log 2>&1 \
	    || { tail -20 $(LOGS)/cac_lef.log; exit 1; }
	@grep '^cac.lef: ' $(LOGS)/cac_lef.log

# Timing views, one session for each mode and corner
# $(call timing_view,MODE,CORNER)
define timing_view
	mkdir -p $(@D) $(LOGS)
	MODE=$(1) CORNER=$(2) LIB_FILES="$(LIBS_$(2))" ODB_FILE=$(ODB) SPEF_FILE=$(SPEF_$(2)) \
	SDC_FILE=$(ROOT)/constraints/$(1)$(MODE_SDC_SUFFIX).sdc LIBERTY_FILE=$@ \
	$(OPENROAD_EXE) -exit -threads $(THREADS) $(ROOT)/flow/handoff.tcl > $(LOGS)/$(basename $(@F)).log 2>&1 \
	    || { tail -20 $(LOGS)/$(basename $(@F)).log; exit 1; }
	@grep '^worst slack' $(LOGS)/$(basename $(@F)).log | sed 's/^/$(basename $(@F)): /'
endef

$(FUNC_LIBS:%=$(HANDOFF_DIR)/%): $(HANDOFF_DIR)/cac_%.lib: $(ODB) $$(SPEF_$$*) $(ROOT)/flow/handoff.tcl $(SDC_PARTS)
	$(call timing_view,func,$*)

$(SHIFT_LIBS:%=$(HANDOFF_DIR)/%): $(HANDOFF_DIR)/cac_shift_%.lib: $(ODB) $$(SPEF_$$*) $(ROOT)/flow/handoff.tcl $(SDC_PARTS)
	$(call timing_view,shift,$*)

# Spare map and picture
$(HANDOFF_DIR)/spare_map.rst: $(LAYOUT)/final.def $(ROOT)/scripts/spare_map.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/spare_map.py --def $< --out $@

$(HANDOFF_DIR)/spares.png: $(LAYOUT)/final.def $(ROOT)/flow/spare_image.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash $(ROOT)/flow/spare_image.tcl

# Mode constraints
$(HANDOFF_DIR)/cac_%.sdc: $(ROOT)/constraints/%$(MODE_SDC_SUFFIX).sdc $(ODB) $(SPEF_slow_1p08V_125C) $(SPEF_fast_1p32V_m40C) \
  $(ROOT)/flow/handoff_sdc.tcl $(SDC_PARTS)
	mkdir -p $(@D) $(LOGS)
	SLOW_LIB_FILES="$(LIBS_slow_1p08V_125C)" FAST_LIB_FILES="$(LIBS_fast_1p32V_m40C)" ODB_FILE=$(ODB) \
	SLOW_SPEF_FILE=$(SPEF_slow_1p08V_125C) FAST_SPEF_FILE=$(SPEF_fast_1p32V_m40C) \
	MODE_SDC=$< OUTPUT_SDC=$@ \
	$(OPENROAD_EXE) -exit -threads $(THREADS) $(ROOT)/flow/handoff_sdc.tcl > $(LOGS)/cac_$*_sdc.log 2>&1 \
	    || { tail -20 $(LOGS)/cac_$*_sdc.log; exit 1; }

# Manifest
# Sources are named from the layout's work folder.
source_of = $(patsubst $(WORK_HOME)/%,%,$(1))
timing_source = timing model of $(notdir $(ODB)) with $(notdir $(SPEF_$(2))) and constraints/$(1)$(MODE_SDC_SUFFIX).sdc without its input drivers
$(HANDOFF_DIR)/MANIFEST: $(VIEWS:%=$(HANDOFF_DIR)/%)
	@{ echo "Views of the block cac, revision $(REVISION), from the final layout in $(patsubst $(ROOT)/%,%,$(WORK_HOME))."; \
	  echo; \
	  printf '%-30s %s\n' \
	    File Source \
	    cac.gds "$(call source_of,$(LAYOUT)/final.gds)" \
	    cac.lef "abstract of $(call source_of,$(ODB))" \
	    cac.v "netlist of $(call source_of,$(ODB)), with the antenna diodes and without the fill cells" \
	    $(foreach corner,$(CORNERS),cac_$(corner).lib "$(call timing_source,func,$(corner))") \
	    $(foreach corner,$(CORNERS),cac_shift_$(corner).lib "$(call timing_source,shift,$(corner))") \
	    $(foreach corner,$(CORNERS),cac_$(corner).spef "$(call source_of,$(SPEF_$(corner)))") \
	    $(foreach mode,$(MODES),cac_$(mode).sdc "constraints/$(mode)$(MODE_SDC_SUFFIX).sdc with the files it sources written in") \
	    $(if $(SPARE_VIEWS),spare_map.rst "spare cells of $(call source_of,$(LAYOUT)/final.def) by scripts/spare_map.py" \
	        spares.png "SRAMs and spare clusters of $(call source_of,$(LAYOUT)/final.def)"); \
	  echo; \
	  echo "The typical parasitics are the nominal extraction, which the slow and fast ones scale by 1.12 and 0.88."; \
	  echo "The fast timing views use the SRAM's view at -55 C, the nearest that the kit has."; \
	} > $@
	@cat $@

# Checks
# The views are read back in the open OpenROAD, as the integrator will. A
# session passes only with exit 0 and its closing line "0 failures", so a
# crash or an unread view fails too.
NETLIST_FILE ?= $(HANDOFF_DIR)/cac.v
SPEF_DIR ?= $(HANDOFF_DIR)
CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) NETLIST_FILE=$(NETLIST_FILE) SPEF_DIR=$(SPEF_DIR) CORNERS="$(CORNERS)" \
	LIB_FILES="$(LIBS_slow_1p08V_125C)" \
	LEF_FILES="$(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(SRAM).lef)" \
	DEF_FILE=$(LAYOUT)/final.def
CHECK_LOGS ?= $(LOGS)
CHECK_SESSIONS ?= views $(MODES)

# $(call check_session,NAME,ENVIRONMENT)
check_session = $(CHECK_ENV) $(2) openroad -no_splash -exit -threads $(THREADS) $(ROOT)/flow/handoff_check.tcl \
	> $(CHECK_LOGS)/check_$(1).log 2>&1 || status=1; \
	{ grep -E '^(FAIL|cac|[0-9]+ failures)' $(CHECK_LOGS)/check_$(1).log || true; } | sed 's/^/check_$(1): /'; \
	grep -q '^0 failures$$' $(CHECK_LOGS)/check_$(1).log || status=1

handoff-check: handoff
	@mkdir -p $(CHECK_LOGS)
	@status=0; \
	python3 $(ROOT)/scripts/compare_lef.py $(LAYOUT)/final.def $(HANDOFF_DIR)/cac.lef \
	    > $(CHECK_LOGS)/check_pins.log 2>&1 || status=1; \
	sed 's/^/check_pins: /' $(CHECK_LOGS)/check_pins.log; \
	$(if $(filter views,$(CHECK_SESSIONS)),$(call check_session,views);) \
	$(foreach mode,$(filter $(MODES),$(CHECK_SESSIONS)),$(call check_session,$(mode),SDC_FILE=$(HANDOFF_DIR)/cac_$(mode).sdc);) \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL, see $(CHECK_LOGS)"; exit 1; fi; \
	echo "handoff-check: the views of $(BUILD_NAME) read back without a finding"

# Bad inputs
# Each check must fail on its bad input with a finding of its own kind, not
# because it could not run.
# $(call expect_fail,NAME,COMMAND,FINDING)
expect_fail = if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
        echo "$@: $(1) passed on a bad input"; bad=1; \
    elif ! grep -q -E '$(3)' $(BAD_DIR)/$(1).log; then \
        echo "$@: $(1) failed without the expected finding, see $(BAD_DIR)/$(1).log"; bad=1; \
    else \
        echo "$@: $(1) fails as it must: $$(grep -m1 -E '$(3)' $(BAD_DIR)/$(1).log)"; \
    fi

# The netlist without its first antenna diode, and the slow corner's
# parasitics without the pin of that diode
BAD_SPEF_DIR = $(BAD_DIR)/parasitics
handoff-check-bad: handoff
	@mkdir -p $(BAD_DIR) $(BAD_SPEF_DIR)
	@sed '0,/^ *sg13g2_antennanp /{/^ *sg13g2_antennanp /d}' $(HANDOFF_DIR)/cac.v > $(BAD_DIR)/cac_diode_missing.v
	@removed=$$(( $$(wc -l < $(HANDOFF_DIR)/cac.v) - $$(wc -l < $(BAD_DIR)/cac_diode_missing.v) )); \
	if [ $$removed -ne 1 ]; then echo "$@: cannot make the bad netlist, $$removed lines removed"; exit 1; fi
	@diode=$$(grep -m1 -o '^ *sg13g2_antennanp [^ ]*' $(HANDOFF_DIR)/cac.v | awk '{ print $$2 }'); \
	spef=$(HANDOFF_DIR)/cac_slow_1p08V_125C.spef; \
	index=$$(grep -m1 -E "^\*[0-9]+ $$diode$$" $$spef | cut -d' ' -f1); \
	if [ -z "$$index" ]; then echo "$@: cannot make the bad parasitics, no $$diode in $$spef"; exit 1; fi; \
	grep -v -F "$$index:" $$spef > $(BAD_SPEF_DIR)/cac_slow_1p08V_125C.spef || true; \
	for corner in $(filter-out slow_1p08V_125C,$(CORNERS)); do \
	    ln -sf $(HANDOFF_DIR)/cac_$$corner.spef $(BAD_SPEF_DIR)/cac_$$corner.spef; done; \
	removed=$$(( $$(wc -l < $$spef) - $$(wc -l < $(BAD_SPEF_DIR)/cac_slow_1p08V_125C.spef) )); \
	if [ $$removed -lt 2 ]; then echo "$@: cannot make the bad parasitics, $$removed lines removed"; exit 1; fi
	@bad=0; \
	$(call expect_fail,diode-missing,$(MAKE) --no-print-directory -f $(ROOT)/flow/handoff.mk handoff-check \
	    NETLIST_FILE=$(BAD_DIR)/cac_diode_missing.v CHECK_LOGS=$(BAD_DIR)/diode-missing CHECK_SESSIONS=views,FAIL: cac_.*spef: .*not found); \
	$(call expect_fail,diode-unannotated,$(MAKE) --no-print-directory -f $(ROOT)/flow/handoff.mk handoff-check \
	    SPEF_DIR=$(BAD_SPEF_DIR) CHECK_LOGS=$(BAD_DIR)/diode-unannotated CHECK_SESSIONS=views,FAIL: cac_slow.*spef: .* has no parasitics); \
	exit $$bad

# Stricter antenna check of every revision's GDS
# Sign-off does not see a net that reaches a gate on a lower metal before a
# diode joins it on a higher one, and the kit's antenna deck passes such a net,
# since it counts a diode that any layer joins. A copy of the deck, written
# here, counts a diode only from the layer that joins it and drops the diode
# flag. A ratio up to 220 may stand against the rule's 200.
PDK_ROOT ?= /opt/pdk
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_DIR = $(ROOT)/build/checks/antenna
ANTENNA_DECK = $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_ALLOWED = 220
need_file = @[ -f $(1) ] || { echo "$@: cannot run, $(1) is missing"; exit 1; }

$(ANTENNA_DECK): $(KIT_DECKS)/antenna.drc
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	    -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@for change in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$(KIT_DECKS)'"; do \
	    grep -q -F "$$change" $@.new || { echo "$@: the kit's deck no longer takes the change $$change"; exit 1; }; done
	mv $@.new $@

antenna-deck: $(ANTENNA_DECK)

# $(call antenna_run,GDS,NAME): the deck on one layout, into ANTENNA_DIR/NAME.*
antenna_run = klayout -b -r $(ANTENNA_DECK) -rd input=$(1) -rd topcell=cac \
	-rd report=$(ANTENNA_DIR)/$(2).lyrdb -rd threads=$(THREADS) -rd log=$(ANTENNA_DIR)/$(2).deck.log \
	> $(ANTENNA_DIR)/$(2).log 2>&1 || { tail -5 $(ANTENNA_DIR)/$(2).log; echo "$(2): the deck stopped"; exit 1; }
antenna_judge = python3 $(ROOT)/scripts/check_antenna.py $(ANTENNA_DIR)/$(1).lyrdb \
	--log $(ANTENNA_DIR)/$(1).log --allowed $(ANTENNA_ALLOWED)

handoff-antenna: $(ANTENNA_DECK)
	$(call need_file,$(HANDOFF_DIR)/cac.gds)
	rm -f $(ANTENNA_DIR)/$(BUILD_NAME).*
	$(call antenna_run,$(HANDOFF_DIR)/cac.gds,$(BUILD_NAME))
	$(call antenna_judge,$(BUILD_NAME))

# The layout without its antenna diodes
handoff-antenna-bad: $(ANTENNA_DECK)
	$(call need_file,$(HANDOFF_DIR)/cac.gds)
	@mkdir -p $(BAD_DIR)
	rm -f $(ANTENNA_DIR)/$(BUILD_NAME)_no_diodes.*
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/remove_diodes.py $(HANDOFF_DIR)/cac.gds $(BAD_DIR)/cac_no_diodes.gds
	$(call antenna_run,$(BAD_DIR)/cac_no_diodes.gds,$(BUILD_NAME)_no_diodes)
	@bad=0; \
	$(call expect_fail,diodes-removed,$(call antenna_judge,$(BUILD_NAME)_no_diodes),antenna: FAIL Ant.b_\S+ ratio [0-9.]+ at gate .* over the allowed); \
	exit $$bad

# Abstracts of all revisions
# Every revision keeps the base's outline and pins, so each abstract must
# agree with the base's in size, pin names, directions and shapes.
LEF_BASE ?= $(HANDOFF_ROOT)/cac/cac.lef
LEF_OTHERS ?= $(foreach name,cac_final cac_mbist cac_final_mbist cac_final_mbist_141,$(HANDOFF_ROOT)/$(name)/cac.lef)

handoff-lef-compare:
	for lef in $(LEF_OTHERS); do python3 $(ROOT)/scripts/compare_lef.py $(LEF_BASE) $$lef; done

# The pin table of the integration notes, written by scripts/handoff_pins.py
handoff-pins:
	python3 $(ROOT)/scripts/handoff_pins.py $(LEF_BASE) --check $(ROOT)/doc/integration.rst

# The base's abstract with the shape of pix_in_valid moved by one track, 0.42 um,
# for the comparison and for the pin table
handoff-lef-compare-bad:
	@mkdir -p $(BAD_DIR)
	@awk '/^  PIN pix_in_valid$$/ { pin = 1 } /^  END pix_in_valid$$/ { pin = 0 } \
	    pin && !moved && $$1 == "RECT" { printf "        RECT  %s %.3f %s %.3f ;\n", $$2, $$3 + 0.42, $$4, $$5 + 0.42; moved = 1; next } \
	    { print } END { exit !moved }' $(LEF_BASE) > $(BAD_DIR)/cac_pin_moved.lef \
	    || { echo "$@: cannot make the bad abstract from $(LEF_BASE)"; exit 1; }
	@bad=0; \
	$(call expect_fail,pin-moved,python3 $(ROOT)/scripts/compare_lef.py $(LEF_BASE) $(BAD_DIR)/cac_pin_moved.lef,FAIL pix_in_valid); \
	$(call expect_fail,pin-table,python3 $(ROOT)/scripts/handoff_pins.py $(BAD_DIR)/cac_pin_moved.lef \
	    --check $(ROOT)/doc/integration.rst,FAIL handoff_pins: the pin table); \
	exit $$bad

# Report excerpts of a sign-off run and the views, for the integrator
SIGNOFF_DIR ?= $(ROOT)/build/signoff/$(BUILD_NAME)
COMMIT ?=
EXCERPTS ?= $(ROOT)/doc/handoff/$(BUILD_NAME).rst

handoff-excerpts:
	@if [ -z "$(COMMIT)" ]; then echo "$@: give COMMIT, the commit that the sign-off run built"; exit 1; fi
	python3 $(ROOT)/scripts/handoff_excerpts.py --signoff $(SIGNOFF_DIR) --handoff $(HANDOFF_DIR) \
	    --commit $(COMMIT) --name $(BUILD_NAME) --out $(EXCERPTS)

# A copy of the run in links, once without the shift mode's fast hold report
# and once with a VSS report that lacks its worst drop
BAD_SIGNOFF_DIR = $(BAD_DIR)/signoff
EXCERPTS_BAD = python3 $(ROOT)/scripts/handoff_excerpts.py --signoff $(BAD_SIGNOFF_DIR) --handoff $(HANDOFF_DIR) \
	--commit 0000000 --name $(BUILD_NAME) --out $(BAD_DIR)/excerpts.rst

handoff-excerpts-bad:
	@mkdir -p $(BAD_DIR)
	@rm -rf $(BAD_SIGNOFF_DIR)
	@cp -rs $(abspath $(SIGNOFF_DIR)) $(BAD_SIGNOFF_DIR)
	@rm $(BAD_SIGNOFF_DIR)/timing/shift/fast_1p32V_m40C/hold.rpt
	@bad=0; \
	$(call expect_fail,report-missing,$(EXCERPTS_BAD),FAIL: cannot read .*shift/fast_1p32V_m40C/hold.rpt); \
	ln -s $(abspath $(SIGNOFF_DIR))/timing/shift/fast_1p32V_m40C/hold.rpt \
	    $(BAD_SIGNOFF_DIR)/timing/shift/fast_1p32V_m40C/hold.rpt; \
	grep -v '^Worstcase IR drop' $(abspath $(SIGNOFF_DIR))/ir/VSS.log > $(BAD_SIGNOFF_DIR)/ir/VSS.log.cut; \
	mv -f $(BAD_SIGNOFF_DIR)/ir/VSS.log.cut $(BAD_SIGNOFF_DIR)/ir/VSS.log; \
	$(call expect_fail,drop-unparsed,$(EXCERPTS_BAD),FAIL: .*VSS.log: no line Worstcase IR drop); \
	exit $$bad
