# Revision that a make call builds: the frozen base, the final revision, or the
# test revision of either. The final revision's sources are rtl/, model/ and tb/
# with eco/final.patch applied in build/final/. A test revision applies its own
# patch to a copy of its released revision's sources, and the 141 MHz speed
# grade one more patch to a copy of final_mbist's, with constraints of its own.
REVISION ?= base

ifeq ($(REVISION),base)
BUILD_NAME := cac
DESIGN_JSON := design.json
SYNTH_DIR := build/synth
else ifeq ($(REVISION),final)
BUILD_NAME := cac_final
DESIGN_JSON := build/final/design.json
SYNTH_DIR := build/synth_final
else ifeq ($(REVISION),base_mbist)
BUILD_NAME := cac_mbist
DESIGN_JSON := build/base_mbist/design.json
SYNTH_DIR := build/synth_mbist
else ifeq ($(REVISION),final_mbist)
BUILD_NAME := cac_final_mbist
DESIGN_JSON := build/final_mbist/design.json
SYNTH_DIR := build/synth_final_mbist
else ifeq ($(REVISION),final_mbist_141)
BUILD_NAME := cac_final_mbist_141
DESIGN_JSON := build/final_mbist_141/design.json
SYNTH_DIR := build/synth_final_mbist_141
MODE_SDC_SUFFIX := _141
FLOW_SDC := constraints/flow_141.sdc
else
$(error REVISION is base, final, base_mbist, final_mbist or final_mbist_141, not $(REVISION))
endif

# The speed grade's sign-off modes are func_141.sdc and shift_141.sdc.
MODE_SDC_SUFFIX ?=
