CTS_DEF := $(BUILD)/cts/$(TOP).def
MODE_SDC := scan constraints/scan.sdc bist constraints/bist.sdc
CTS_ARGS ?=

.PHONY: cts

# CLOCK TREE AND REPAIR
cts: $(CTS_DEF)

$(CTS_DEF): $(PLACED_DEF) $(SDC_FILES) $(FLOW_TCL)
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) THREADS=$(THREADS) PLACED_DEF=$(PLACED_DEF) \
	  SDC_FILE=$(SDC) MODE_SDC="$(MODE_SDC)" CTS_ARGS="$(CTS_ARGS)" STAGE_DIR=$(@D) $(PLACE_ROUTE) flow/cts.tcl)
