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

# OUTPUT LANE TRIM
# Each DDR lane's windows are read one corner a session on a fresh
# extraction, as sign-off reads them, before and after its delay line is
# trimmed on the routed layout.
TRIM_DIR := $(BUILD)/trim
TRIM_DEF := $(TRIM_DIR)/$(TOP).def
TRIM_NETLIST := $(TRIM_DIR)/$(TOP).v
LANE_SDC := $(SDC) $(SCAN_SDC)
extract_layout = @mkdir -p $(2); DESIGN_TOP=$(TOP) THREADS=$(THREADS) TIMING_DEF=$(1) TIMING_DIR=$(2) \
  $(TIMING_ANALYSIS) flow/extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
lane_slack = DESIGN_TOP=$(TOP) THREADS=1 LANE_CORNER=$(1) LANE_DEF=$(2) LANE_SPEF=$(3) LANE_SDC="$(LANE_SDC)" \
  LANE_REPORT=$(4) $(TIMING_ANALYSIS) flow/lane_slack.tcl > $(4:.rpt=.log) 2>&1 || { tail -20 $(4:.rpt=.log); exit 1; }

.PHONY: trim
trim: $(TRIM_DEF) $(TRIM_DIR)/lanes_after_slow.rpt $(TRIM_DIR)/lanes_after_fast.rpt

$(TRIM_DIR)/before/$(TOP)_slow.spef $(TRIM_DIR)/before/$(TOP)_fast.spef &: $(ROUTED_DEF) flow/extract.tcl
	$(call extract_layout,$(ROUTED_DEF),$(TRIM_DIR)/before)

$(TRIM_DIR)/lanes_before_%.rpt: $(TRIM_DIR)/before/$(TOP)_%.spef $(SDC_FILES) flow/lane_slack.tcl flow/output_stage.tcl
	$(call lane_slack,$*,$(ROUTED_DEF),$<,$@)

$(TRIM_NETLIST): $(TRIM_DEF)

$(TRIM_DEF): $(TRIM_DIR)/lanes_before_slow.rpt $(TRIM_DIR)/lanes_before_fast.rpt
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) THREADS=$(THREADS) ROUTED_DEF=$(ROUTED_DEF) \
	  LANE_SLOW=$(TRIM_DIR)/lanes_before_slow.rpt LANE_FAST=$(TRIM_DIR)/lanes_before_fast.rpt \
	  LANE_SPLIT=$(TRIM_DIR)/lanes_before_slow_split.txt \
	  STAGE_DIR=$(@D) $(PLACE_ROUTE) flow/trim.tcl)

$(TRIM_DIR)/after/$(TOP)_slow.spef $(TRIM_DIR)/after/$(TOP)_fast.spef &: $(TRIM_DEF) flow/extract.tcl
	$(call extract_layout,$(TRIM_DEF),$(TRIM_DIR)/after)

$(TRIM_DIR)/lanes_after_%.rpt: $(TRIM_DIR)/after/$(TOP)_%.spef
	$(call lane_slack,$*,$(TRIM_DEF),$<,$@)

# FINAL LAYOUT
# The sign-off configuration reads the layout from here.
final: $(FINAL_DEF) $(FINAL_NETLIST)

$(FINAL_NETLIST): $(FINAL_DEF)

$(FINAL_DEF): $(TRIM_DEF) $(TRIM_NETLIST) $(TRIM_DIR)/lanes_after_slow.rpt $(TRIM_DIR)/lanes_after_fast.rpt
	@mkdir -p $(@D)
	cp $(TRIM_DEF) $(FINAL_DEF)
	cp $(TRIM_NETLIST) $(FINAL_NETLIST)

# CLOCK MEASUREMENT
# Insertion and skew of clk_core at each corner, one session a corner, in
# functional mode and in BIST mode, where the SRAMs' link-side clock pins
# also take clk_core. Every run goes ahead, and the target fails if any of
# them fails.
CLOCK_MODES := func bist
clock_sdc_func = $(SDC) $(SCAN_SDC)
clock_sdc_bist = constraints/bist.sdc $(SCAN_SDC)

clock-report: $(CLOCK_LAYOUT) clock-report-fault
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	for corner in $(CLOCK_CORNERS); do \
	  case $$mode in func) sdc="$(clock_sdc_func)"; log=$$corner;; *) sdc="$(clock_sdc_bist)"; log=$${mode}_$$corner;; esac; \
	  DESIGN_TOP=$(TOP) THREADS=$(THREADS) CLOCK_DEF=$(CLOCK_LAYOUT) CLOCK_SDC="$$sdc" CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    CLOCK_DIR=$(CLOCK_DIR) $(PLACE_ROUTE) scripts/clock_report.tcl > $(CLOCK_DIR)/$$log.log 2>&1 || status=1; \
	  grep -E '^(clock:|FIGURE|PASS|FAIL|ERROR)' $(CLOCK_DIR)/$$log.log \
	    || { echo "clock-report: no result at $$corner in $$mode mode, see $(CLOCK_DIR)/$$log.log"; status=1; }; \
	done; \
	done; \
	grep -h '^FIGURE' $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner).log $(CLOCK_DIR)/bist_$(corner).log) | sort -u > $(CLOCK_DIR)/figures.rpt; \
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
