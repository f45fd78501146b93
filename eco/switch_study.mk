# METAL-ONLY SWITCH STUDY
# Builds the glitch-free SRAM clock switch from spare cells on a release 1.2
# delivered layout, in metal and vias alone, for its timing study (runs/30).
# It needs that layout (SWITCH_START, build/eco/cagayan.def of a build of
# release 1.2); later releases carry the switch in their base layers.
SWITCH_STUDY_DIR := $(BUILD)/switch_study
SWITCH_START ?=

.PHONY: switch-study
switch-study: eco/clock_switch.tcl eco/switch_settings.tcl
	@test -n "$(SWITCH_START)" || { echo "switch-study: give SWITCH_START, a release 1.2 delivered DEF"; exit 1; }
	$(call run_stage,$(SWITCH_STUDY_DIR),DESIGN_TOP=$(TOP) THREADS=$(THREADS) SWITCH_START=$(SWITCH_START) \
	  STAGE_DIR=$(SWITCH_STUDY_DIR) $(PLACE_ROUTE) eco/clock_switch.tcl)
