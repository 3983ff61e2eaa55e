# Revision that a make call builds: the frozen base, the final revision, or the
# test revision of either. The final revision's sources are rtl/, model/ and tb/
# with eco/final.patch applied in build/final/. A test revision applies its own
# patch to a copy of its released revision's sources.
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
else
$(error REVISION is base, final, base_mbist or final_mbist, not $(REVISION))
endif
