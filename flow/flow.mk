# Layout of cac from the synthesized netlist to the streamed layout
#
#   make -f flow/flow.mk floorplan | place | cts | global_route | route | finish | eco | final
#   make -f flow/flow.mk timing | congestion | repair | stages | stages-cts | stages-final | sram-lead | clean
#   make -f flow/flow.mk metal-fix-trial REVISION=final_mbist_141
#
# REVISION=final lays out the final revision with the same scripts and settings,
# and so on for the other revisions; the speed grade gets its own SDC.

ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
include $(ROOT)/tools/tools.mk
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_HOME ?= $(ROOT)/build/flow
NETLIST ?= $(ROOT)/$(SYNTH_DIR)/cac.v
SDC ?= $(ROOT)/$(FLOW_SDC)
CONFIG = $(ROOT)/flow/config.mk

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cac/$(REVISION)
OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/cac/$(REVISION)
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/cac/$(REVISION)
OUT = $(WORK_HOME)/$(BUILD_NAME)

# The stock flow, with the netlist and SDC copied in as its synthesis results.
# The -o options keep it from trying to synthesize them again. It runs one
# job at a time even under make -j, because some of its stage files have no
# rule of their own and a parallel make stops on them.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(REVISION) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) CAC_SDC_FILE=$(SDC) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts global_route route finish eco final timing congestion repair stages stages-cts stages-final sram-lead clean step-report
.PHONY: metal-fix-trial
.DELETE_ON_ERROR:

# Synthesis results
# The SDC sources its parts from its own folder, so the flow gets a file
# that sources it in place instead of a copy.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(@D)
	cp -p $< $@

$(RESULTS)/1_2_yosys.sdc: $(wildcard $(ROOT)/constraints/*.sdc)
	mkdir -p $(@D)
	echo "source $(SDC)" > $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Stages
floorplan: $(RESULTS)/1_synth.odb
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory -f $(ROOT)/flow/flow.mk $(OUT)/placed.def $(OUT)/placed.v $(OUT)/placed.png

cts: place
	$(ORFS) cts

global_route: cts
	$(ORFS) grt

route: global_route
	$(ORFS) route

finish: route
	$(ORFS) finish

eco: finish
	$(MAKE) --no-print-directory -f $(ROOT)/flow/flow.mk $(OUT)/final.def $(OUT)/final.v $(OUT)/final.gds $(OUT)/final.png

final: eco

# ECO on the finished design; it writes 7_eco.odb and 7_eco.v beside the DEF.
$(RESULTS)/7_eco.def: $(RESULTS)/6_final.odb $(ROOT)/flow/eco.tcl $(ROOT)/flow/scale_spef.tcl $(ROOT)/flow/die_fill.tcl $(ROOT)/flow/buffer_loads.tcl \
  $(ROOT)/flow/sram_clock.tcl $(ROOT)/flow/clock_report.tcl
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco

# The stream is written beside the DEF, because the flow's layer file finds
# its LEF files from the DEF's folder, and without them the vias are lost.
ORFS_VALUE = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# The stream's dates are then set to zero, so that a rebuild of the same layout
# gives the same file.
$(RESULTS)/7_eco.gds: $(RESULTS)/7_eco.def $(ROOT)/scripts/gds_dates.py
	KLAYOUT_CMD=klayout GDS_ALLOW_EMPTY='$(call ORFS_VALUE,GDS_ALLOW_EMPTY)' \
	$(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=cac -rd in_def=$< \
	    -rd in_files="$(call ORFS_VALUE,GDSOAS_FILES)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(OBJECTS)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/7_eco_stream.log 2>&1
	python3 $(ROOT)/scripts/gds_dates.py $@

# Layout for sign-off, and a picture of it
$(OUT)/final.def: $(RESULTS)/7_eco.def
	mkdir -p $(@D)
	cp $< $@

$(OUT)/final.v: $(RESULTS)/7_eco.def
	mkdir -p $(@D)
	cp $(RESULTS)/7_eco.v $@

$(OUT)/final.gds: $(RESULTS)/7_eco.gds
	mkdir -p $(@D)
	cp $< $@

$(OUT)/final.png: $(OUT)/final.def $(ROOT)/flow/image.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DEF_FILE=$< IMAGE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(ROOT)/flow/image.tcl

# Placed design for sign-off and equivalence, and a picture of it
$(OUT)/placed.def: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

$(OUT)/placed.v: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_verilog.tcl

$(OUT)/placed.png: $(OUT)/placed.def $(ROOT)/flow/image.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DEF_FILE=$< IMAGE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(ROOT)/flow/image.tcl

# Worst paths after placement, at the slow corner
timing: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/timing.tcl RUN_LOG_NAME_STEM=3_timing

# Setup slack by stage and unit: placed, after the clock tree, and on the
# routed and extracted layout after the ECO (slow corner wires)
stages: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/stage_report.tcl RUN_LOG_NAME_STEM=3_stages \
	    STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc STAGE_REPORT=$(OUT)/stages_placed.txt

stages-cts: cts
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_stages \
	    STAGE_ODB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_REPORT=$(OUT)/stages_cts.txt STAGE_PROPAGATED=1

stages-final: eco
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/stage_report.tcl RUN_LOG_NAME_STEM=7_stages \
	    STAGE_ODB=7_eco.odb STAGE_SDC=6_final.sdc STAGE_SPEF=$(RESULTS)/7_eco_slow.spef \
	    STAGE_REPORT=$(OUT)/stages_final.txt STAGE_PROPAGATED=1

# Each SRAM's clock lead against the least that its reads need, on the
# finished layout with the ECO's extraction. A changed copy of the
# constraints can be given as SRAM_LEAD_SDC, with a report and log of its own.
SRAM_LEAD_SDC ?= $(RESULTS)/6_final.sdc
SRAM_LEAD_REPORT ?= $(OUT)/sram_lead.txt
SRAM_LEAD_LOG ?= 8_sram_lead

sram-lead:
	mkdir -p $(dir $(SRAM_LEAD_REPORT))
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/sram_lead.tcl RUN_LOG_NAME_STEM=$(SRAM_LEAD_LOG) \
	    SRAM_LEAD_ODB=$(RESULTS)/7_eco.odb SRAM_LEAD_SDC=$(abspath $(SRAM_LEAD_SDC)) \
	    SRAM_LEAD_REPORT=$(abspath $(SRAM_LEAD_REPORT))

# Setup and hold repair of the placed design, to judge the floorplan by; the
# later stages start from the placed design without it.
repair: place
	$(ORFS) place_repair_timing

# Global route estimate of the placed design
congestion: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(OUT)

# Setup, recovery, hold and removal of every saved step in both sign-off
# modes, with the wires that each step has, into one report
STEP_REPORT ?= $(OUT)/steps.txt
STEPS ?= 3_3_place_gp:placement 3_4_place_resized:placement 3_place:placement 4_cts:placement \
	5_1_grt:global 6_final:6_final 7_eco:7_eco
MODE_SDCS = func:$(ROOT)/constraints/func$(MODE_SDC_SUFFIX).sdc shift:$(ROOT)/constraints/shift$(MODE_SDC_SUFFIX).sdc

step-report:
	mkdir -p $(dir $(STEP_REPORT))
	rm -f $(STEP_REPORT)
	for step in $(STEPS); do for mode in $(MODE_SDCS); do \
	    if ! test -f $(RESULTS)/$${step%%:*}.odb; then echo "$${step%%:*} not built" >> $(STEP_REPORT); continue; fi; \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/step_report.tcl RUN_LOG_NAME_STEM=8_step_$${step%%:*}_$${mode%%:*} \
	        STEP_ODB=$${step%%:*}.odb STEP_WIRES=$${step##*:} STEP_MODE=$${mode%%:*} STEP_SDC=$${mode#*:} \
	        STEP_REPORT=$(abspath $(STEP_REPORT)) || exit 1; \
	done; done

# Metal fix trial of the speed grade
# A spare NAND2 goes into the worst setup path of each pixel stage on a copy
# of the routed database, and the touched nets are routed again. Both runs
# take the copy's folder as their results folder, so nothing is written
# beside the grade's results, and no hand-off view reads it. The stage
# report of the copy picks the paths.
METAL_FIX = $(WORK_HOME)/$(BUILD_NAME)_metal_fix
METAL_FIX_INPUTS = 7_eco.odb 7_eco_slow.spef 6_final.sdc 7_eco_fill.json

metal-fix-trial:
	@test "$(REVISION)" = final_mbist_141 || { echo "metal-fix-trial: only REVISION=final_mbist_141 has spare cells"; exit 1; }
	@for file in $(METAL_FIX_INPUTS); do test -f $(RESULTS)/$$file || \
	    { echo "metal-fix-trial: $(RESULTS)/$$file is missing"; exit 1; }; done
	rm -rf $(METAL_FIX)
	mkdir -p $(METAL_FIX)
	cp $(RESULTS)/7_eco.odb $(METAL_FIX)/start.odb
	cp $(RESULTS)/7_eco_slow.spef $(METAL_FIX)/start_slow.spef
	cp $(RESULTS)/6_final.sdc $(RESULTS)/7_eco_fill.json $(METAL_FIX)/
	$(ORFS) run RESULTS_DIR=$(METAL_FIX) RUN_SCRIPT=$(ROOT)/flow/stage_report.tcl RUN_LOG_NAME_STEM=9_metal_fix_stages \
	    STAGE_ODB=start.odb STAGE_SDC=6_final.sdc STAGE_SPEF=$(METAL_FIX)/start_slow.spef \
	    STAGE_REPORT=$(METAL_FIX)/stages_start.txt STAGE_PROPAGATED=1
	$(ORFS) run RESULTS_DIR=$(METAL_FIX) RUN_SCRIPT=$(ROOT)/flow/metal_fix_trial.tcl RUN_LOG_NAME_STEM=9_metal_fix \
	    METAL_FIX_SDC=$(ROOT)/constraints/func$(MODE_SDC_SUFFIX).sdc METAL_FIX_STAGES=$(METAL_FIX)/stages_start.txt \
	    METAL_FIX_RADIUS=120
