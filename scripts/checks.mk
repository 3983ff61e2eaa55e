# Own checks of cac beyond sign-off, included by the project's Makefile

CHECKS_MK := $(lastword $(MAKEFILE_LIST))
include revision.mk
include tools/sim.mk

CHECKS_DIR := build/checks/$(BUILD_NAME)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Inputs
# The checks read the revision's routed layout once it exists, else the placed
# one. The final revision's SRAMs are held to the base's layout of the same stage.
LAYOUT_DIR := build/flow/$(BUILD_NAME)
LAYOUT_STAGE ?= $(if $(wildcard $(LAYOUT_DIR)/final.def),final,placed)
SCAN_NETLIST ?= $(LAYOUT_DIR)/$(LAYOUT_STAGE).v
SCAN_REPORT ?= build/flow/reports/ihp-sg13g2/cac/$(REVISION)/scan_chains.txt
SUPPLY_DEF ?= $(LAYOUT_DIR)/$(LAYOUT_STAGE).def
LAYER_GDS ?= $(LAYOUT_DIR)/final.gds
MACRO_DEF ?= $(LAYOUT_DIR)/$(LAYOUT_STAGE).def
MACRO_BASE_DEF ?= build/flow/cac/$(LAYOUT_STAGE).def
TB_DIR := $(patsubst ./%,%,$(dir $(DESIGN_JSON))tb)
RESET_X_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

RESET_X_NETLIST ?= $(SCAN_NETLIST)

SCAN_DIR ?= $(CHECKS_DIR)/scan_sim
RESET_X_DIR ?= $(CHECKS_DIR)/reset_x
BAD_DIR := $(CHECKS_DIR)/bad
MBIST_REVISION := $(filter base_mbist final_mbist final_mbist_141,$(REVISION))
SPARE_REVISION := $(filter final_mbist_141,$(REVISION))

OWN_CHECKS := scan-sim reset-x reset-x-netlist status-transfer gds-layers sram-supply sram-lead \
    $(if $(filter-out base,$(REVISION)),sram-places)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_MK)

.PHONY: $(OWN_CHECKS) sram-places own-checks own-checks-bad status-transfer-bad mbist-sim floorplan-spares

# $(call need,FILES): a missing input fails the check
need = @for file in $(1); do \
    [ -f "$$file" ] || { echo "$@: cannot run, $$file is missing"; exit 1; }; done

# $(call passed,LOG,PASS_LINE): the run must have ended on its pass line
passed = grep -E '(SCAN|RESET-X|STATUS-TRANSFER) ' $(1) | head -20; \
    if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then echo "$@: FAIL, see $(1)"; exit 1; fi

# Scan shift through every chain
scan-sim:
	$(call need,$(SCAN_NETLIST) $(SCAN_REPORT) $(CELL_MODELS))
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SCAN_NETLIST) $(TB_DIR)/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@lengths=$$(python3 scripts/scan_lengths.py $(if $(SPARE_REVISION),--spares) $(SCAN_REPORT) $(SCAN_NETLIST)) || exit 1; \
	echo "scan-sim: $(SCAN_NETLIST) $$lengths"; \
	status=0; $(call sim_netlist,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/sim.log,$$lengths) || status=$$?; \
	$(call passed,$(SCAN_DIR)/sim.log,SCAN PASS)

# Control outputs after reset, four-state RTL
reset-x:
	$(call need,$(RESET_X_RTL) $(CELL_MODELS))
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RESET_X_RTL) $(CELL_MODELS) $(TB_DIR)/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	@echo "reset-x: $(words $(RESET_X_RTL)) RTL files from $(dir $(firstword $(RESET_X_RTL)))"; \
	status=0; $(call sim_rtl,$(RESET_X_DIR)/files.f,reset_x_tb,$(RESET_X_DIR)/sim.log) || status=$$?; \
	$(call passed,$(RESET_X_DIR)/sim.log,RESET-X PASS)

# The same on the stitched netlist, in functional mode
reset-x-netlist:
	$(call need,$(RESET_X_NETLIST) $(CELL_MODELS))
	@mkdir -p $(RESET_X_DIR)_netlist
	@printf '%s\n' $(CELL_MODELS) $(RESET_X_NETLIST) $(TB_DIR)/reset_x_tb.sv > $(RESET_X_DIR)_netlist/files.f
	@echo "reset-x-netlist: $(RESET_X_NETLIST)"; \
	status=0; $(call sim_netlist,$(RESET_X_DIR)_netlist/files.f,reset_x_tb,$(RESET_X_DIR)_netlist/sim.log,+netlist) || status=$$?; \
	$(call passed,$(RESET_X_DIR)_netlist/sim.log,RESET-X PASS)

# rst_pix_n in every cycle of a status transfer, four-state RTL at the revision's
# pixel clock. The test revisions also follow the memory test result.
STATUS_TRANSFER_RTL ?= $(RESET_X_RTL)
STATUS_TRANSFER_DIR ?= $(CHECKS_DIR)/status_transfer
STATUS_PERIOD_NS = $(shell python3 -c 'import json; \
    print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_pix"))')

status-transfer:
	$(call need,$(STATUS_TRANSFER_RTL) $(TB_DIR)/status_transfer_tb.sv)
	@mkdir -p $(STATUS_TRANSFER_DIR)
	@printf '%s\n' $(STATUS_TRANSFER_RTL) $(TB_DIR)/status_transfer_tb.sv > $(STATUS_TRANSFER_DIR)/files.f
	@period="$(STATUS_PERIOD_NS)"; \
	[ -n "$$period" ] || { echo "$@: cannot run, no clk_pix period in $(DESIGN_JSON)"; exit 1; }; \
	echo "status-transfer: $(words $(STATUS_TRANSFER_RTL)) RTL files from $(dir $(firstword $(STATUS_TRANSFER_RTL))), clk_pix $$period ns"; \
	status=0; $(call sim_rtl,$(STATUS_TRANSFER_DIR)/files.f,status_transfer_tb,$(STATUS_TRANSFER_DIR)/sim.log,$(if $(MBIST_REVISION),-DSTATUS_RESULT) +period_ns=$$period) || status=$$?; \
	$(call passed,$(STATUS_TRANSFER_DIR)/sim.log,STATUS-TRANSFER PASS)

# No chip layer in the GDS
gds-layers:
	$(call need,$(LAYER_GDS))
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(LAYER_GDS)

# Metal5 straps over the SRAMs' VDD! stubs
sram-supply:
	$(call need,$(SUPPLY_DEF))
	python3 scripts/check_sram_supply.py --def $(SUPPLY_DEF)

# The final revision's SRAMs where the base has them
sram-places:
	$(call need,$(MACRO_DEF) $(MACRO_BASE_DEF))
	python3 scripts/check_macros.py --base $(MACRO_BASE_DEF) --def $(MACRO_DEF)

# The floorplan check of a given layout with the spare clusters measured, for
# the speed grade's bad input. The utilization target is the Makefile's.
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/placed.def
FLOORPLAN_UTILIZATION ?=

floorplan-spares:
	$(call need,$(FLOORPLAN_DEF) $(SYNTH_DIR)/cac.v)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --netlist $(SYNTH_DIR)/cac.v \
	    --utilization $(FLOORPLAN_UTILIZATION) --spares

# The bench's memory test run on four-state RTL, from the revision's sources or
# from a copy's design.json. The bench's own SRAM model stands in for the macro,
# so only the cell models come from the kit.
MBIST_BENCH_FILES ?= $(shell python3 -c 'import json, os; d = json.load(open("$(DESIGN_JSON)")); \
    b = d["bench"]["files"]; print(" ".join(b[:1] + [os.path.join(os.path.dirname("$(DESIGN_JSON)"), "tb", "cac_sram_model.sv")] + d["files"] + b[1:]))')
MBIST_SIM_DIR ?= $(CHECKS_DIR)/mbist_sim

mbist-sim:
	$(call need,$(MBIST_BENCH_FILES) $(wordlist 1,2,$(CELL_MODELS)))
	@mkdir -p $(MBIST_SIM_DIR)
	@printf '%s\n' $(wordlist 1,2,$(CELL_MODELS)) $(MBIST_BENCH_FILES) > $(MBIST_SIM_DIR)/files.f
	@echo "mbist-sim: $(words $(MBIST_BENCH_FILES)) files from $(dir $(firstword $(MBIST_BENCH_FILES)))"; \
	status=0; $(call sim_rtl,$(MBIST_SIM_DIR)/files.f,cac_tb,$(MBIST_SIM_DIR)/sim.log,+test=mbist) || status=$$?; \
	grep -m 5 -E '$(call sim_assertion_failed,[^ ]*)' $(MBIST_SIM_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(MBIST_SIM_DIR)/sim.log; then echo "$@: FAIL, see $(MBIST_SIM_DIR)/sim.log"; exit 1; fi; \
	echo "mbist-sim: BENCH PASS"

# Every check runs, and one that fails or cannot run fails the whole.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: $(words $(OWN_CHECKS)) checks passed"

# Bad inputs
# Each check must fail on its bad input with a violation of its own kind,
# not because it could not run.
# $(call expect_fail,NAME,MAKE_ARGUMENTS,VIOLATION)
expect_fail = if $(CHECKS_MAKE) $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
        echo "own-checks-bad: $(1) passed on a bad input"; bad=1; \
    elif ! grep -q -E '$(3)' $(BAD_DIR)/$(1).log; then \
        echo "own-checks-bad: $(1) failed without the expected violation, see $(BAD_DIR)/$(1).log"; bad=1; \
    else \
        echo "own-checks-bad: $(1) fails as it must: $$(grep -m1 -E '$(3)' $(BAD_DIR)/$(1).log)"; \
    fi

own-checks-bad:
	$(call need,$(SCAN_NETLIST) $(SCAN_REPORT) $(SUPPLY_DEF))
	@python3 scripts/make_bad_cases.py scan-swap --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(BAD_DIR)/scan-swap.v
	@python3 scripts/make_bad_cases.py scan-cut --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(BAD_DIR)/scan-cut.v
	@python3 scripts/make_bad_cases.py strap-removed --def $(SUPPLY_DEF) --out $(BAD_DIR)/strap-removed.def
	@python3 scripts/make_bad_cases.py strap-moved --def $(SUPPLY_DEF) --out $(BAD_DIR)/strap-moved.def
	@python3 scripts/make_bad_cases.py macro-moved --def $(SUPPLY_DEF) --out $(BAD_DIR)/macro-moved.def
	@python3 scripts/make_bad_cases.py rtl-no-reset --design $(DESIGN_JSON) --out $(BAD_DIR)/rtl-no-reset-src
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py tests/cases/gds_clean.gds
	$(if $(MBIST_REVISION),@python3 scripts/make_bad_cases.py result-late --design $(DESIGN_JSON) --out $(BAD_DIR)/result-late)
	$(if $(SPARE_REVISION),@python3 scripts/make_bad_cases.py spare-removed --def $(FLOORPLAN_DEF) --out $(BAD_DIR)/spare-removed.def)
	$(if $(MBIST_REVISION),$(CHECKS_MAKE) mbist-sim MBIST_SIM_DIR=$(BAD_DIR)/result-late-control)
	@bad=0; \
	$(call expect_fail,scan-swap,scan-sim SCAN_NETLIST=$(BAD_DIR)/scan-swap.v SCAN_DIR=$(BAD_DIR)/scan-swap,SCAN FAIL chain); \
	$(call expect_fail,scan-cut,scan-sim SCAN_NETLIST=$(BAD_DIR)/scan-cut.v SCAN_DIR=$(BAD_DIR)/scan-cut,SCAN FAIL chain 7); \
	$(call expect_fail,rtl-no-reset,reset-x RESET_X_RTL="$$(tr '\n' ' ' < $(BAD_DIR)/rtl-no-reset-src/rtl.f)" RESET_X_DIR=$(BAD_DIR)/rtl-no-reset,RESET-X FAIL reg_ack); \
	$(call expect_fail,gds-topmetal2,gds-layers LAYER_GDS=tests/cases/gds_topmetal2.gds,FAIL TopMetal2); \
	$(call expect_fail,strap-removed,sram-supply SUPPLY_DEF=$(BAD_DIR)/strap-removed.def,FAIL .* no VDD Metal5 strap); \
	$(call expect_fail,strap-moved,sram-supply SUPPLY_DEF=$(BAD_DIR)/strap-moved.def,FAIL .* no via); \
	$(call expect_fail,gds-missing,gds-layers LAYER_GDS=$(BAD_DIR)/none.gds,cannot run); \
	$(call expect_fail,macro-moved,sram-places MACRO_DEF=$(BAD_DIR)/macro-moved.def MACRO_BASE_DEF=$(SUPPLY_DEF),FAIL .* the base has); \
	$(if $(MBIST_REVISION),$(call expect_fail,result-late,mbist-sim DESIGN_JSON=$(BAD_DIR)/result-late/design.json MBIST_SIM_DIR=$(BAD_DIR)/result-late/sim,$(call sim_assertion_failed,cac_mbist.sv));) \
	$(if $(SPARE_REVISION),$(call expect_fail,spare-removed,floorplan-spares FLOORPLAN_DEF=$(BAD_DIR)/spare-removed.def FLOORPLAN_UTILIZATION=$(UTILIZATION_$(REVISION)),FAIL .* from every spare cluster);) \
	$(CHECKS_MAKE) status-transfer-bad || bad=1; \
	exit $$bad

# The status transfer's fault put back: the transfer registers cleared by rst_pix_n and
# a send during and right after the reset. The summary line names every register
# that moved, and the test revisions' result must be among them.
STATUS_BAD_REGISTERS := transfer_events transfer_count$(if $(MBIST_REVISION), transfer_result)

status-transfer-bad:
	@mkdir -p $(BAD_DIR)
	@python3 scripts/make_bad_cases.py transfer-reset --design $(DESIGN_JSON) --out $(BAD_DIR)/transfer-reset-src
	@bad=0; \
	$(call expect_fail,transfer-reset,status-transfer STATUS_TRANSFER_RTL="$$(tr '\n' ' ' < $(BAD_DIR)/transfer-reset-src/rtl.f)" STATUS_TRANSFER_DIR=$(BAD_DIR)/transfer-reset,STATUS-TRANSFER FAIL [0-9]+ errors in: $(STATUS_BAD_REGISTERS)( |$$)); \
	exit $$bad

# SRAM clock lead on the routed layout, against the least that each read
# needs at the constraints' period (flow/sram_lead.tcl)
SRAM_LEAD_RESULTS := build/flow/results/ihp-sg13g2/cac/$(REVISION)
SRAM_LEAD_SDC ?= $(SRAM_LEAD_RESULTS)/6_final.sdc
SRAM_LEAD_REPORT ?= $(CHECKS_DIR)/sram_lead.txt
SRAM_LEAD_LOG ?= 8_sram_lead

.PHONY: sram-lead sram-lead-bad

sram-lead:
	$(call need,$(SRAM_LEAD_RESULTS)/7_eco.odb $(SRAM_LEAD_RESULTS)/7_eco_slow.spef \
	    $(SRAM_LEAD_RESULTS)/7_eco_fast.spef $(SRAM_LEAD_SDC))
	@$(MAKE) --no-print-directory -f flow/flow.mk sram-lead REVISION=$(REVISION) SRAM_LEAD_SDC=$(SRAM_LEAD_SDC) \
	    SRAM_LEAD_REPORT=$(SRAM_LEAD_REPORT) SRAM_LEAD_LOG=$(SRAM_LEAD_LOG)

# Bad input: the same layout with the pixel clock's period cut, by 1.0 ns in
# the speed grade, whose reads have 0.56 to 0.70 ns to spare, and by 2.5 ns
# at 8.51 ns, where they have 1.36 to 2.13 ns. The unchanged constraints must
# pass first, so that the failure is the period's.
SRAM_LEAD_BAD_CUT ?= $(if $(filter final_mbist_141,$(REVISION)),1.0,2.5)
SRAM_LEAD_BAD_SDC := $(BAD_DIR)/sram-lead-short.sdc
SRAM_LEAD_BAD_ARGS := SRAM_LEAD_SDC=$(SRAM_LEAD_BAD_SDC) SRAM_LEAD_REPORT=$(BAD_DIR)/sram-lead-short.txt \
    SRAM_LEAD_LOG=8_sram_lead_short

sram-lead-bad:
	$(call need,$(SRAM_LEAD_SDC))
	@mkdir -p $(BAD_DIR)
	@awk -v cut=$(SRAM_LEAD_BAD_CUT) '$$1 == "create_clock" && $$3 == "clk_pix" { \
	    for (i = 1; i < NF; i++) if ($$i == "-period") { $$(i + 1) = sprintf("%.4f", $$(i + 1) - cut); found = 1 } } \
	    { print } END { exit !found }' $(SRAM_LEAD_SDC) > $(SRAM_LEAD_BAD_SDC) || \
	    { echo "sram-lead-bad: no period of clk_pix in $(SRAM_LEAD_SDC)"; exit 1; }
	@diff $(SRAM_LEAD_SDC) $(SRAM_LEAD_BAD_SDC) | grep '^>' || true
	$(CHECKS_MAKE) sram-lead SRAM_LEAD_REPORT=$(BAD_DIR)/sram-lead-control.txt SRAM_LEAD_LOG=8_sram_lead_control
	@bad=0; \
	$(call expect_fail,sram-lead-short,sram-lead $(SRAM_LEAD_BAD_ARGS),SRAM lead: FAIL u_); \
	exit $$bad
