CTS_DEF := $(BUILD)/cts/$(TOP).def
ROUTED_DEF := $(BUILD)/route/$(TOP).def
ROUTED_NETLIST := $(BUILD)/route/$(TOP).v
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
MODE_SDC := scan {constraints/scan.sdc} bist {constraints/bist.sdc $(SCAN_SDC)}
CLOCK_DIR := $(BUILD)/clock
CLOCK_LAYOUT ?= $(FINAL_DEF)
CLOCK_CORNERS := slow typical fast
CTS_ARGS ?=
REPAIR_HOOK ?= $(wildcard tools/repair.tcl)

.PHONY: cts route final clock-report clock-report-fault

# CLOCK TREE AND REPAIR
# CTS_ARGS and REPAIR_HOOK (a Tcl file sourced before each repair) carry the
# tool's own options, which stay with the tools.
cts: $(CTS_DEF)

$(CTS_DEF): $(PLACED_DEF) $(SDC_FILES) $(FLOW_TCL)
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) THREADS=$(THREADS) PLACED_DEF=$(PLACED_DEF) \
	  SDC_FILE=$(SDC) SCAN_SDC="$(SCAN_SDC)" MODE_SDC="$(MODE_SDC)" CTS_ARGS="$(CTS_ARGS)" REPAIR_HOOK="$(REPAIR_HOOK)" STAGE_DIR=$(@D) $(PLACE_ROUTE) flow/cts.tcl)

# ROUTING
route: $(ROUTED_DEF)

$(ROUTED_NETLIST): $(ROUTED_DEF)

$(ROUTED_DEF): $(CTS_DEF) $(SDC_FILES) $(FLOW_TCL)
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) THREADS=$(THREADS) CTS_DEF=$(CTS_DEF) \
	  SDC_FILE=$(SDC) SCAN_SDC="$(SCAN_SDC)" MODE_SDC="$(MODE_SDC)" REPAIR_HOOK="$(REPAIR_HOOK)" STAGE_DIR=$(@D) $(PLACE_ROUTE) flow/route.tcl)

# FINAL LAYOUT
# The sign-off configuration reads the layout from here.
final: $(FINAL_DEF) $(FINAL_NETLIST)

$(FINAL_NETLIST): $(FINAL_DEF)

$(FINAL_DEF): $(ROUTED_DEF) $(ROUTED_NETLIST)
	@mkdir -p $(@D)
	cp $(ROUTED_DEF) $(FINAL_DEF)
	cp $(ROUTED_NETLIST) $(FINAL_NETLIST)

# CLOCK MEASUREMENT
# Insertion and skew of clk_core at each corner, one session a corner.
# Every corner runs, and the target fails if any of them fails.
clock-report: $(CLOCK_LAYOUT) clock-report-fault
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  DESIGN_TOP=$(TOP) THREADS=$(THREADS) CLOCK_DEF=$(CLOCK_LAYOUT) CLOCK_SDC="$(SDC) $(SCAN_SDC)" CLOCK_CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR) \
	    $(PLACE_ROUTE) scripts/clock_report.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock:|FIGURE|PASS|FAIL|ERROR)' $(CLOCK_DIR)/$$corner.log \
	    || { echo "clock-report: no result at $$corner, see $(CLOCK_DIR)/$$corner.log"; status=1; }; \
	done; \
	grep -h '^FIGURE' $(CLOCK_DIR)/*.log | sort -u > $(CLOCK_DIR)/figures.rpt; \
	exit $$status

# The bad case puts eight delay cells in front of one of two registers, so
# insertion and skew must both fail at the slow corner.
clock-report-fault:
	@mkdir -p $(CLOCK_DIR)
	@DESIGN_TOP=clock_bad THREADS=$(THREADS) CLOCK_DEF=tests/cases/clock_bad.def CLOCK_SDC=tests/cases/clock_bad.sdc CLOCK_DIR=$(CLOCK_DIR) \
	  CLOCK_CORNER=slow $(PLACE_ROUTE) scripts/clock_report.tcl > $(CLOCK_DIR)/bad.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL|ERROR)' $(CLOCK_DIR)/bad.log; \
	if [ $$status -ne 1 ]; then echo "clock-report-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q '^FAIL clock slow: insertion .* skew ' $(CLOCK_DIR)/bad.log \
	  || { echo "clock-report-fault: the late, skewed tree was not caught"; exit 1; }; \
	echo "clock-report-fault: the bad tree fails as it should"
