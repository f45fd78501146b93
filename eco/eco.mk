# IR ECO
# Clears the power virus's hot spots on the frozen routed layout, from the IR
# map of sign-off's 137 MHz timing, power and IR run on that layout: straps and via stacks over each
# spot, clock cells there spread apart, and only the cut or moved nets routed
# again. The stage never rebuilds what it starts from.
ECO_DIR := $(BUILD)/eco
ECO_DEF := $(ECO_DIR)/$(TOP).def
ECO_START ?= $(FINAL_DEF)
ECO_IR ?= $(SIGNOFF_ROUTED_OUT)/ir
ECO_SIGNOFF := signoff/$(TOP)_eco.toml

.PHONY: eco eco-layout eco-gds eco-clock eco-signoff

# The estimate (below) judges the ECO's layout and builds nothing that sign-off
# reads, so make signoff runs it as a step of its own after this one.
eco: eco-layout eco-gds eco-clock

eco-layout: $(ECO_DEF)

$(ECO_DIR)/$(TOP).v: $(ECO_DEF)

# PROTECTED ENDS
# Every end within the window of its class's worst, from sign-off's timing
# of the routed layout at each grade (the timing, power and IR runs that
# make signoff makes first). The ECO keeps their paths'
# wires and clock cells as they are. The same runs give each register's
# margin above its class's worst as launch and as capture, which decides
# the clock cells that the ECO may spread: only those whose every sink, and
# every sink of their driver, lies at least ECO_CLOCK_WINDOW above its
# class's worst at both grades. The window is about four times the largest
# shift of a sink's clock that the spread cells caused (13 ps).
ECO_TIMING ?= $(SIGNOFF_ROUTED_OUT) $(SIGNOFF_150_ROUTED_OUT)
ECO_PROTECT := $(ECO_DIR)/protect.txt
ECO_PROTECT_WINDOW := 0.1
ECO_SINK_MARGINS := $(foreach dir,$(ECO_TIMING),$(ECO_DIR)/sinks.$(notdir $(dir)))
ECO_CLOCK_WINDOW ?= 0.05

$(ECO_PROTECT) $(ECO_SINK_MARGINS) &: scripts/margins_by_class.py $(foreach dir,$(ECO_TIMING),$(dir)/report.json)
	@mkdir -p $(ECO_DIR)
	@rm -f $(ECO_PROTECT).part
	@for dir in $(ECO_TIMING); do \
	  level=$$(basename $$dir); \
	  python3 scripts/margins_by_class.py $$dir --protect $(ECO_PROTECT).$$level --window $(ECO_PROTECT_WINDOW) \
	    --registers $(ECO_DIR)/sinks.$$level > $(ECO_PROTECT).$$level.log \
	    || { grep "^FAIL" $(ECO_PROTECT).$$level.log; exit 1; }; \
	  grep -E "^(PROTECT|REGISTERS)" $(ECO_PROTECT).$$level.log; cat $(ECO_PROTECT).$$level >> $(ECO_PROTECT).part; \
	done
	sort -u $(ECO_PROTECT).part > $(ECO_PROTECT); rm -f $(ECO_PROTECT).part

$(ECO_DEF): | $(ECO_START)
$(ECO_DEF): eco/ir_eco.tcl $(ECO_IR)/VDD.voltage.csv $(ECO_IR)/VSS.voltage.csv $(ECO_PROTECT) $(ECO_SINK_MARGINS)
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) THREADS=$(THREADS) ECO_START=$(ECO_START) ECO_IR=$(ECO_IR) \
	  ECO_PROTECT=$(ECO_PROTECT) ECO_SINK_MARGINS="$(ECO_SINK_MARGINS)" ECO_CLOCK_WINDOW=$(ECO_CLOCK_WINDOW) \
	  ECO_SUPPLY=$(IR_SUPPLY) SDC_FILE=$(SDC) SCAN_SDC="$(SCAN_SDC)" MODE_SDC="$(MODE_SDC)" \
	  STAGE_DIR=$(@D) $(PLACE_ROUTE) eco/ir_eco.tcl)

# ESTIMATE
# The ECO's layout is analysed as sign-off analyses it, with each cell's
# power from sign-off's power run on the start layout and the supply pads'
# landing points as feeds, and each patched net must fall by the margin.
# Sign-off's own power run on the ECO's layout reads a little more, since
# new metal couples to the clock wires below it: 5.4 uW in all for release
# 1.5's metal, and 1 to 2 uV more at each patch than this estimate.
ECO_POWER ?= $(dir $(ECO_IR))power/instances.tsv
ECO_FEEDS := $(ECO_DIR)/feed_points.txt
ECO_ESTIMATE_DIR := $(ECO_DIR)/estimate
ECO_ESTIMATE_MARGIN_UV ?= 2

.PHONY: eco-estimate
eco-estimate: $(ECO_ESTIMATE_DIR)/VSS.voltage.csv eco-ir-margin-fault
	$(ECO_PICTURE) --ir $(ECO_ESTIMATE_DIR) --def $(ECO_DEF) --title "Power virus after the ECO, estimated" \
	  --below --margin-uv $(ECO_ESTIMATE_MARGIN_UV) --out $(ECO_ESTIMATE_DIR)/ir_estimate.png

$(ECO_FEEDS): signoff/chip.toml
	@mkdir -p $(@D)
	python3 -c 'import sys, tomllib; sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	  print("\n".join(f"{net} {layer} {x} {y}" for net in ("VDD", "VSS") for layer, x, y in sources[net]))' $< > $@

$(ECO_ESTIMATE_DIR)/VSS.voltage.csv: eco/ir_estimate.tcl $(ECO_DEF) $(ECO_POWER) $(ECO_FEEDS)
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) THREADS=$(THREADS) ESTIMATE_DEF=$(ECO_DEF) ESTIMATE_POWER=$(ECO_POWER) \
	  ESTIMATE_SOURCES=$(ECO_FEEDS) ECO_SUPPLY=$(IR_SUPPLY) STAGE_DIR=$(@D) $(GRID_ANALYSIS) eco/ir_estimate.tcl)

# The streamed and filled chip lands in build/gds/eco and is copied beside
# the DEF, where the sign-off configuration reads it.
eco-gds: $(ECO_DEF)
	$(MAKE) gds GDS_LAYOUT=$(ECO_DIR)/$(TOP)
	cp $(GDS_DIR)/eco/$(TOP).gds $(ECO_DIR)/$(TOP).gds

eco-clock: $(ECO_DEF)
	$(MAKE) clock-report CLOCK_LAYOUT=$(ECO_DEF) CLOCK_DIR=$(ECO_DIR)/clock

# The layout checks of the ECO; logic, timing and the decks run in the
# whole sign-off of the same configuration. Goals wait for that run too,
# since the locked ones need the bench's figures.
ECO_CHECKS := grid,antenna,placement,routing,macros,power,ir,frozen
eco-signoff: $(ECO_DEF)
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) --only $(ECO_CHECKS) --out $(ECO_DIR)/signoff

# IR MAPS
# Before and after on one colour scale, with the patches drawn. The after
# map also fails unless the drop of each patched net in each patch is below
# the one recorded before the ECO.
ECO_SIGNOFF_OUT ?= $(ECO_DIR)/signoff
ECO_IR_SCALE_MV ?= 2.4
ECO_PICTURE = python3 scripts/ir_picture.py --lef $(KIT_SRAM)/lef/$(SRAM_MACRO).lef --limits signoff/cagayan.limits.toml \
  --supply $(IR_SUPPLY) --scale-mv $(ECO_IR_SCALE_MV) --patches $(ECO_DIR)/hot_spots.rpt

.PHONY: eco-ir-picture eco-ir-fault eco-ir-margin-fault
eco-ir-picture: eco-ir-fault
	$(ECO_PICTURE) --ir $(ECO_IR) --def $(ECO_START) --title "Power virus before the ECO" \
	  --out $(ECO_DIR)/ir_before.png
	$(ECO_PICTURE) --ir $(ECO_SIGNOFF_OUT)/ir --def $(ECO_DEF) --title "Power virus after the ECO" \
	  --below --out $(ECO_DIR)/ir_after.png

# The drop at the single patch of the bad case rises on VDD and falls on VSS.
eco-ir-fault:
	$(call expect_failure,$@,python3 scripts/ir_picture.py --ir tests/cases/ir_patch_rise \
	  --def tests/cases/gds_memory_without_layout.def --limits signoff/cagayan.limits.toml --supply $(IR_SUPPLY) \
	  --patches tests/cases/ir_patch_rise/hot_spots.rpt --below --out $(FAULT_DIR)/ir_patch.png,"did not fall at hot1 VDD$$")

# The same case's VSS drop falls by 100 uV, less than a margin of 150.
eco-ir-margin-fault:
	$(call expect_failure,$@,python3 scripts/ir_picture.py --ir tests/cases/ir_patch_rise \
	  --def tests/cases/gds_memory_without_layout.def --limits signoff/cagayan.limits.toml --supply $(IR_SUPPLY) \
	  --patches tests/cases/ir_patch_rise/hot_spots.rpt --below --margin-uv 150 --out $(FAULT_DIR)/ir_margin.png,\
	  "did not fall 150 uV or more at hot1 VDD.*hot1 VSS$$")
