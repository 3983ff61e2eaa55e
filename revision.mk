# Revision that a make call builds: the frozen base, or the final revision,
# whose sources are rtl/, model/ and tb/ with eco/final.patch applied in build/final/
REVISION ?= base

ifeq ($(REVISION),base)
BUILD_NAME := cac
DESIGN_JSON := design.json
SYNTH_DIR := build/synth
else ifeq ($(REVISION),final)
BUILD_NAME := cac_final
DESIGN_JSON := build/final/design.json
SYNTH_DIR := build/synth_final
else
$(error REVISION is base or final, not $(REVISION))
endif
