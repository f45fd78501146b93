TOP := cagayan
BUILD := build
THREADS := 8

# Chosen at the first synthesis to come nearest 31,000 placed instances.
WINDOW_DEPTH := 5

# The revision's metal field, which only a metal-only change sets.
METAL_REVISION := 0

# SPEED GRADE
# One layout serves both grades: the flow lays out and repairs against the
# 150 MHz core clock, and sign-off judges the same layout at 137 MHz
# (cagayan, cagayan_eco) and at 150 MHz (cagayan_150). The constraints read
# the grade from these two variables.
CORE_PERIOD_NS ?= 6.667
CORE_SETUP_UNCERTAINTY_NS ?= 0.2
export CORE_PERIOD_NS CORE_SETUP_UNCERTAINTY_NS

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/$(TOP).sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SCAN_SDC := $(wildcard constraints/scan_paths.sdc)
FLOW_TCL := $(wildcard flow/*.tcl)

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DEF := $(BUILD)/floorplan/$(TOP).def
GLOBAL_DEF := $(BUILD)/place/$(TOP)_global.def
PLACED_DEF := $(BUILD)/place/$(TOP).def
PLACED_NETLIST := $(BUILD)/place/$(TOP).v
PICTURE := doc/layout_placed.png

# The tools' own commands live in their make fragments under tools/.
-include tools/*.mk
ifndef BENCH_MK_INCLUDED
-include tb/bench.mk
endif
-include signoff/signoff.mk
-include flow/*.mk
-include eco/*.mk

.PHONY: synth floorplan place picture eco-picture model ci

# Each stage keeps its log and its wall time beside its results.
define run_stage
	@mkdir -p $(1)
	@start=$$(date +%s); \
	if $(2) > $(1)/stage.log 2>&1; then \
	  echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s" | tee $(1)/stage_time.rpt; \
	else \
	  tail -40 $(1)/stage.log; echo "$(notdir $(1)) failed, see $(1)/stage.log"; exit 1; \
	fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) $(SDC_FILES) tools/synth.tcl
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	  WINDOW_DEPTH=$(WINDOW_DEPTH) METAL_REVISION=$(METAL_REVISION) RTL_FILES="$(RTL)" SDC_FILE=$(SDC) $(SYNTHESIZE))

# FLOORPLAN
floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_TCL)
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) \
	  SDC_FILE=$(SDC) STAGE_DIR=$(@D) $(PLACE_ROUTE) flow/floorplan.tcl)

# PLACEMENT
place: $(PLACED_DEF)

$(GLOBAL_DEF) $(PLACED_NETLIST): $(PLACED_DEF)

$(PLACED_DEF): $(FLOORPLAN_DEF) $(SDC_FILES) $(FLOW_TCL)
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) THREADS=$(THREADS) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  SDC_FILE=$(SDC) SCAN_SDC="$(SCAN_SDC)" STAGE_DIR=$(@D) $(PLACE_ROUTE) flow/place.tcl)

# PICTURE
picture: $(PICTURE)

# The drawing is cut to 64 colors to keep the committed file small.
$(PICTURE): $(PLACED_DEF) scripts/layout_picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(BUILD)/place/layout_full.png PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(BUILD)/place/picture.log 2>&1
	magick $(BUILD)/place/layout_full.png -colors 64 $@

# The delivered layout, drawn after make signoff has built the ECO.
eco-picture: $(BUILD)/eco/$(TOP).def scripts/layout_picture.tcl
	PICTURE_DEF=$(BUILD)/eco/$(TOP).def PICTURE_PNG=$(BUILD)/eco/layout_full.png PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(BUILD)/eco/picture.log 2>&1
	magick $(BUILD)/eco/layout_full.png -colors 64 doc/layout.png

model:
	$(MAKE) -C model

ci: check-tools check-docs check-quick place check-early check-floorplan check-noise check-equiv check-pinout views-fault bench-activity-fault margins-fault bench bench-depth12 mutant-102 mutant-104 mutant-switch mutant-scan-reset mutant-floor mutant-round mutant-reseed mutant-ahead mutant-tree mutant-lap revision-fault bench-speed-grade mutants-speed-grade
