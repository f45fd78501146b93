TIMING_DIR := $(BUILD)/timing
TIMING_LAYOUT ?= $(FINAL_DEF)
TIMING_CORNERS := slow typ fast
TIMING_MODES := func scan bist
TIMING_SDC_func := $(SDC) $(SCAN_SDC)
TIMING_SDC_scan := constraints/scan.sdc
TIMING_SDC_bist := constraints/bist.sdc $(SCAN_SDC)
TIMING_SECTIONS := ddr sram core all
TIMING_SPEF := $(TIMING_DIR)/$(TOP).spef
TIMING_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(mode)/$(corner)/summary.rpt))
TIMING_TCL := flow/setup.tcl flow/settings.tcl flow/reports.tcl flow/timing.tcl flow/timing_reports.tcl

.PHONY: timing-report timing-report-fault

# FINAL TIMING
# One session for each mode and corner, as sign-off times the layout, on a
# fresh extraction. Run with make -j 2 at most: each session holds the
# whole chip. The target fails if a session fails or a section is missing.
timing-report: $(TIMING_DIR)/summary.rpt $(TIMING_DIR)/ddr_lanes.tsv timing-report-fault

$(TIMING_SPEF) $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(TOP)_$(corner).spef) &: $(TIMING_LAYOUT) flow/extract.tcl
	@mkdir -p $(TIMING_DIR)
	DESIGN_TOP=$(TOP) THREADS=$(THREADS) TIMING_DEF=$(TIMING_LAYOUT) TIMING_DIR=$(TIMING_DIR) \
	  $(TIMING_ANALYSIS) flow/extract.tcl > $(TIMING_DIR)/extract.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/extract.log; echo "timing-report: extraction failed"; exit 1; }

$(TIMING_SESSIONS): $(TIMING_DIR)/%/summary.rpt: $(TIMING_SPEF) $(SDC_FILES) $(TIMING_TCL)
	@mkdir -p $(@D); rm -f $@
	@mode=$(firstword $(subst /, ,$*)); corner=$(lastword $(subst /, ,$*)); \
	DESIGN_TOP=$(TOP) THREADS=1 TIMING_DEF=$(TIMING_LAYOUT) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	  TIMING_SDC="$(TIMING_SDC_$(firstword $(subst /, ,$*)))" TIMING_SPEF=$(TIMING_DIR)/$(TOP)_$$corner.spef \
	  TIMING_DIR=$(@D) $(TIMING_ANALYSIS) flow/timing.tcl > $(@D)/timing.log 2>&1 \
	  || { grep -E '^(ERROR|Error)' $(@D)/timing.log; rm -f $@; echo "timing-report: $$mode $$corner failed, see $(@D)/timing.log"; exit 1; }; \
	echo "timing-report: $$mode $$corner done"

$(TIMING_DIR)/summary.rpt: $(TIMING_SESSIONS)
	@status=0; \
	for file in $^; do \
	  for section in $(TIMING_SECTIONS); do \
	    for check in setup hold; do \
	      grep -Eq "^[a-z]+ +[a-z]+ +$$section +$$check +wns " $$file \
	        || { echo "timing-report: no $$section $$check in $$file"; status=1; }; \
	    done; \
	  done; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	cat $^ > $@; grep -E ' (ddr|sram|core|all) ' $@

# Setup at the slow corner and hold at the fast one, in the functional mode,
# for each DDR lane and capturing edge.
$(TIMING_DIR)/ddr_lanes.tsv: $(TIMING_DIR)/func/slow/summary.rpt $(TIMING_DIR)/func/fast/summary.rpt
	awk -F'\t' 'BEGIN { OFS = "\t" } \
	  FNR == 1 { next } \
	  NR == FNR { setup[$$1 FS $$2] = $$3; next } \
	  { print $$1, $$2, setup[$$1 FS $$2], $$4 }' \
	  $(TIMING_DIR)/func/slow/ddr_lanes.tsv $(TIMING_DIR)/func/fast/ddr_lanes.tsv > $@.body
	{ printf 'pin\tedge\tsetup_slow\thold_fast\n'; cat $@.body; } > $@; rm -f $@.body
	cat $@

# The bad case false-paths every DDR output, so the DDR section finds no path
# and the session must fail.
timing-report-fault: $(TIMING_SPEF)
	@mkdir -p $(TIMING_DIR)/fault
	@DESIGN_TOP=$(TOP) THREADS=1 TIMING_DEF=$(TIMING_LAYOUT) TIMING_MODE=func TIMING_CORNER=slow \
	  TIMING_SDC="tests/cases/timing_ddr_unconstrained.sdc" TIMING_SPEF=$(TIMING_DIR)/$(TOP)_slow.spef \
	  TIMING_DIR=$(TIMING_DIR)/fault $(TIMING_ANALYSIS) flow/timing.tcl > $(TIMING_DIR)/fault/timing.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "timing-report-fault: the session passed without DDR paths"; exit 1; fi; \
	grep -q '^ERROR: no setup paths in section ddr' $(TIMING_DIR)/fault/timing.log \
	  || { echo "timing-report-fault: failed, but not on the missing DDR section"; exit 1; }; \
	echo "timing-report-fault: the missing DDR section fails as it should"

# The final layout is not complete without its timing.
final: $(TIMING_DIR)/summary.rpt $(TIMING_DIR)/ddr_lanes.tsv
