# DELIVERED LAYOUT
# HANDOFF_LAYOUT names the delivered layout without its ending (.def, .v,
# .gds). The ECO layout takes over from the final one once it exists.
HANDOFF_LAYOUT ?= $(if $(wildcard $(BUILD)/eco/$(TOP).def),$(BUILD)/eco/$(TOP),$(BUILD)/final/$(TOP))

# The final GDS lies beside the final DEF. Another layout's GDS is taken from
# beside its DEF if it is there, else from its own GDS stage folder, which
# `make gds GDS_LAYOUT=...` fills.
HANDOFF_STAGE = $(notdir $(patsubst %/,%,$(dir $(HANDOFF_LAYOUT))))
HANDOFF_GDS ?= $(firstword $(wildcard $(HANDOFF_LAYOUT).gds) \
  $(if $(filter $(BUILD)/final/$(TOP),$(HANDOFF_LAYOUT)),$(FINAL_GDS),$(GDS_DIR)/$(HANDOFF_STAGE)/$(TOP).gds))

# PINOUT
# Written from the delivered layout. check-pinout compares it with the placed
# chip in CI, since the pads are fixed at the floorplan.
PINOUT_ARGS = --settings $(FLOW_SETTINGS) --pads flow/pads.tcl --lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef

.PHONY: pinout
pinout: $(HANDOFF_LAYOUT).def
	python3 scripts/pinout.py --def $< $(PINOUT_ARGS) --out doc/pinout.rst

# HAND-OFF VIEWS
VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := slow typical fast
SDF_DELAYS_slow := max
SDF_DELAYS_typical := max
SDF_DELAYS_fast := min
VIEWS_WIRE_SCALE := slow 1.12 typical 1.0 fast 0.88
VIEWS_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_MODES := func scan bist
VIEWS_SDC_func := $(SDC) $(SCAN_SDC)
VIEWS_SDC_scan := constraints/scan.sdc
VIEWS_SDC_bist := constraints/bist.sdc $(SCAN_SDC)

VIEWS_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_DIR)/$(TOP)_$(corner).sdf) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

views_session = DESIGN_TOP=$(TOP) THREADS=$(1) VIEWS_LAYOUT=$(HANDOFF_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_STEP=$(2) VIEWS_CORNER=$(3) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_WIRE_SCALE="$(VIEWS_WIRE_SCALE)"

.PHONY: views
views: $(VIEWS_FILES)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --top $(TOP) --def $(HANDOFF_LAYOUT).def $(VIEWS_CHECK_ARGS) \
	  --corners $(VIEWS_CORNERS) --wire-scale $(VIEWS_WIRE_SCALE) --modes $(VIEWS_MODES)

VIEWS_CHECK_ARGS = --tech-lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef --reader '$(PLACE_ROUTE) {script}'

$(VIEWS_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(HANDOFF_LAYOUT).v
	@mkdir -p $(@D)
	cp $< $@

# Extraction and the abstract
$(VIEWS_DIR)/work/$(TOP).spef $(VIEWS_DIR)/$(TOP).lef &: $(HANDOFF_LAYOUT).def flow/views.tcl $(FLOW_TCL)
	@mkdir -p $(VIEWS_DIR)/work
	$(call views_session,$(THREADS),extract,typical) $(PLACE_ROUTE) flow/views.tcl > $(VIEWS_DIR)/work/extract.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/work/extract.log; exit 1; }

# Timing model, SPEF and SDF of one corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_%.sdf &: $(VIEWS_DIR)/work/$(TOP).spef $(SDC_FILES) flow/views.tcl
	$(call views_session,1,corner,$*) VIEWS_SDC="$(VIEWS_SDC_func)" $(PLACE_ROUTE) flow/views.tcl > $(VIEWS_DIR)/work/corner_$*.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/work/corner_$*.log; exit 1; }

# Constraints of one mode
$(VIEWS_DIR)/$(TOP)_%.sdc: $(HANDOFF_LAYOUT).v $(SDC_FILES) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)/work
	$(call views_session,1,mode,typical) VIEWS_MODE=$* VIEWS_SDC="$(VIEWS_SDC_$*)" $(PLACE_ROUTE) flow/views.tcl > $(VIEWS_DIR)/work/mode_$*.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/work/mode_$*.log; exit 1; }

# An abstract that lacks the port of one VSS bond pad must fail. The placed
# chip gives the bond pads, so this runs in CI.
.PHONY: views-fault
views-fault: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_views.py --views $(CHECKS_DIR)/views_bad --top $(TOP) --def $(PLACED_DEF) $(VIEWS_CHECK_ARGS) \
	  --only lef --lef tests/cases/abstract_missing_pad.lef > $(CHECKS_DIR)/views_bad.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/views_bad.log; \
	if [ $$status -ne 1 ]; then echo "views-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q "^FAIL lef: 87 bond-pad ports on TopMetal2 for 88 bond pads" $(CHECKS_DIR)/views_bad.log \
	  || { echo "views-fault: the missing pad port was not caught"; exit 1; }; \
	echo "views-fault: the abstract without one pad port fails as it should"

# BIST ON THE DELIVERED NETLIST
# Each corner runs the BIST twice with the layout's delays at each speed
# grade's core clock: on good memories, which must pass, and with one read
# bit of SRAM 3 stuck at 0, which must set bist_fail and BIST_RESULT bit 3.
# Every run goes ahead, and any wrong answer fails the target.
BIST_DIR := $(BUILD)/bist
BIST_CORNERS := slow typical fast
BIST_PERIODS := 7.299 6.667
BIST_FAULT := 3

# The timing checks of the scan data input are left out of the BIST runs and
# judged by the scan-shift runs. A scan input takes its value only with SCE
# high, and where a chain crosses clock domains it toggles asynchronously to
# the flop it feeds. SCE stays in, since its level decides which input a flop
# takes.
BIST_SCAN_INPUTS := SCD

.PHONY: bist-sim bist-sim-fault bist-sim-timing-fault scan-sim-timing-fault
# Its fault cases, bist-sim-fault and bist-sim-timing-fault, run as steps of
# their own in make signoff.
bist-sim: $(HANDOFF_LAYOUT).v $(foreach corner,$(BIST_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).sdf)
	@mkdir -p $(BIST_DIR)
	@status=0; \
	for period in $(BIST_PERIODS); do \
	for corner in $(BIST_CORNERS); do \
	  case $$corner in slow) delays=$(SDF_DELAYS_slow);; typical) delays=$(SDF_DELAYS_typical);; *) delays=$(SDF_DELAYS_fast);; esac; \
	  for run in good fault; do \
	    fault=""; [ $$run = fault ] && fault="--fault $(BIST_FAULT)"; \
	    name=$${corner}_$${run}_$$period; start=$$(date +%s); \
	    python3 scripts/bist_sim --netlist $(HANDOFF_LAYOUT).v --top $(TOP) --models $(SIM_MODELS) \
	      --simulator '$(NETLIST_SIMULATOR_SDF)' --sdf $(VIEWS_DIR)/$(TOP)_$$corner.sdf --sdf-delays $$delays $$fault \
	      --scan-inputs $(BIST_SCAN_INPUTS) --core-period-ns $$period --work $(BIST_DIR)/$$name > $(BIST_DIR)/$$name.log 2>&1 || status=1; \
	    echo "$$period ns $$corner $$run, $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(BIST_DIR)/$$name.log)"; \
	  done; \
	done; \
	done; \
	exit $$status

# A run on memories that it takes for good, with a read bit of SRAM 6 stuck
# at 1 that it is not told of, must fail. It runs without delays, since only
# the verdict is tested.
bist-sim-fault: $(HANDOFF_LAYOUT).v
	@mkdir -p $(BIST_DIR)
	@python3 scripts/bist_sim --netlist $(HANDOFF_LAYOUT).v --top $(TOP) --models $(SIM_MODELS) \
	  --simulator '$(NETLIST_SIMULATOR)' --forces tests/cases/bist_hidden_stuck_bit.txt \
	  --work $(BIST_DIR)/hidden_fault > $(BIST_DIR)/hidden_fault.log 2>&1; \
	status=$$?; tail -n 1 $(BIST_DIR)/hidden_fault.log; \
	if [ $$status -ne 1 ]; then echo "bist-sim-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q "^FAIL bist_sim: BIST_RESULT reads 0040, expected 0000$$" $(BIST_DIR)/hidden_fault.log \
	  || { echo "bist-sim-fault: the hidden stuck bit was not caught"; exit 1; }; \
	echo "bist-sim-fault: the hidden stuck bit fails the good run as it should"

# TIMING CHECK FAULT CASES
# Both plant a timing check on u_mbist.check, whose scan input comes from the
# SPI clock domain. A good BIST run at the slow corner and 137 MHz must fail
# on a D-pin setup of 7.2 ns, just under the core period, and name the pin.
# The slow scan-shift run must fail on a 5 ns hold of its SCD pin, which
# changes about 1 ns after the shift clock edge.
TIMING_FAULT_DIR := $(BUILD)/timing-faults

bist-sim-timing-fault: $(HANDOFF_LAYOUT).v $(VIEWS_DIR)/$(TOP)_slow.sdf
	@mkdir -p $(TIMING_FAULT_DIR)
	@python3 scripts/bist_sim --netlist $(HANDOFF_LAYOUT).v --top $(TOP) --models $(SIM_MODELS) \
	  --simulator '$(NETLIST_SIMULATOR_SDF)' --sdf $(VIEWS_DIR)/$(TOP)_slow.sdf --sdf-delays $(SDF_DELAYS_slow) \
	  --scan-inputs $(BIST_SCAN_INPUTS) --plant tests/cases/bist_check_d_setup.sdf --core-period-ns $(firstword $(BIST_PERIODS)) \
	  --work $(TIMING_FAULT_DIR)/bist > $(TIMING_FAULT_DIR)/bist.log 2>&1; \
	status=$$?; tail -n 1 $(TIMING_FAULT_DIR)/bist.log; \
	if [ $$status -ne 1 ]; then echo "bist-sim-timing-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q '^FAIL bist_sim: [0-9]* timing check violations after reset, first u_mbist.check\$$_DFF_PN0_ pin D \$$setup at ' \
	  $(TIMING_FAULT_DIR)/bist.log || { echo "bist-sim-timing-fault: the planted D-pin setup was not caught"; exit 1; }; \
	echo "bist-sim-timing-fault: the planted D-pin setup fails the good run as it should"

scan-sim-timing-fault: $(SIM_NETLIST) $(VIEWS_DIR)/$(TOP)_slow.sdf
	@mkdir -p $(TIMING_FAULT_DIR)
	@python3 scripts/scan_shift_sim --netlist $(SIM_NETLIST) --top $(TOP) --models $(SIM_MODELS) \
	  --simulator '$(NETLIST_SIMULATOR_SDF)' --sdf $(VIEWS_DIR)/$(TOP)_slow.sdf --sdf-delays $(SDF_DELAYS_slow) \
	  --scan-sdc constraints/scan.sdc --plant tests/cases/scan_check_scd_hold.sdf \
	  --work $(TIMING_FAULT_DIR)/scan > $(TIMING_FAULT_DIR)/scan.log 2>&1; \
	status=$$?; tail -n 1 $(TIMING_FAULT_DIR)/scan.log; \
	if [ $$status -ne 1 ]; then echo "scan-sim-timing-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q '^FAIL scan_shift_sim: [0-9]* timing check violations, [0-9]* on scan inputs, first u_mbist.check\$$_DFF_PN0_ pin SCD \$$hold at ' \
	  $(TIMING_FAULT_DIR)/scan.log || { echo "scan-sim-timing-fault: the planted SCD hold was not caught"; exit 1; }; \
	echo "scan-sim-timing-fault: the planted SCD hold fails the scan-shift run as it should"

# The scan-shift runs take the views' SDFs. Their fault case runs as a step
# of its own in make signoff.
scan-sim: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).sdf)

# BIST SWITCH SWEEP
# BIST entry and exit on the delivered netlist with the layout's delays, swept
# over the phase of clk_link against clk_core at every corner and both grades,
# also with either reset or both in the march and in each switch. The inputs
# are no prerequisites, so that a sweep of another release never remakes its
# views. Four runs go at once, each on one thread.
SWEEP_DIR := $(BUILD)/bist-switch-sweep
SWEEP_CORNERS ?= slow typical fast
SWEEP_PERIODS ?= 7.299 6.667
SWEEP_FIRST_STAGES ?=
SWEEP_JOBS := 4

sweep_args = --netlist $(1).v --top $(TOP) --models $(SIM_MODELS) \
  --simulator '$(or $(NETLIST_SIMULATOR_SDF_CACHED),$(NETLIST_SIMULATOR_SDF))' \
  --sdf $(foreach corner,$(3),$(corner):$(SDF_DELAYS_$(corner)):$(2)/$(TOP)_$(corner).sdf) \
  --core-periods $(SWEEP_PERIODS) --scan-inputs $(BIST_SCAN_INPUTS) \
  $(if $(SWEEP_FIRST_STAGES),--first-stages $(SWEEP_FIRST_STAGES)) --jobs $(SWEEP_JOBS)

.PHONY: bist-switch-sweep bist-switch-sweep-fault
bist-switch-sweep bist-switch-sweep-fault: NETLIST_SIM_THREADS = 1

bist-switch-sweep:
	@mkdir -p $(SWEEP_DIR)
	@start=$$(date +%s); \
	python3 scripts/bist_switch_sweep $(call sweep_args,$(HANDOFF_LAYOUT),$(VIEWS_DIR),$(SWEEP_CORNERS)) \
	  --work $(SWEEP_DIR)/run > $(SWEEP_DIR)/sweep.log 2>&1; \
	status=$$?; grep -E '^(grid: .* cycle:|[a-z]+ [0-9.]+ ns: [0-9]+ runs|sweep:|PASS|FAIL)' $(SWEEP_DIR)/sweep.log; \
	echo "bist-switch-sweep: exit $$status after $$(( $$(date +%s) - start )) s, log $(SWEEP_DIR)/sweep.log"; \
	exit $$status

# Release 1.2 switches the SRAM clocks with a plain mux. Its sweep at the slow
# corner must fail in both ways: on the remainder of a clk_core pulse at
# 150 MHz and on a cut clk_link pulse at 137 MHz.
bist-switch-sweep-fault:
	@test -n "$(BASE_LAYOUT)" -a -n "$(BASE_VIEWS_DIR)" \
	  || { echo "bist-switch-sweep-fault: BASE_LAYOUT and BASE_VIEWS_DIR must name the release 1.2 netlist and views"; exit 1; }
	@mkdir -p $(SWEEP_DIR)
	@python3 scripts/bist_switch_sweep $(call sweep_args,$(BASE_LAYOUT),$(BASE_VIEWS_DIR),slow) \
	  --work $(SWEEP_DIR)/base > $(SWEEP_DIR)/base.log 2>&1; \
	status=$$?; tail -n 1 $(SWEEP_DIR)/base.log; \
	if [ $$status -ne 1 ]; then echo "bist-switch-sweep-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -m 1 -E '^violation: slow 6\.667 ns, cycle, .* pin A_CLK \$$width .*, cut clk_core pulse$$' $(SWEEP_DIR)/base.log \
	  || { echo "bist-switch-sweep-fault: no cut clk_core pulse at 150 MHz"; exit 1; }; \
	grep -m 1 -E '^violation: slow 7\.299 ns, .* \$$width .*cut clk_link pulse' $(SWEEP_DIR)/base.log \
	  || { echo "bist-switch-sweep-fault: no cut clk_link pulse at 137 MHz"; exit 1; }; \
	echo "bist-switch-sweep-fault: the release 1.2 sweep fails on both pulses as it should"

# DOCUMENTS
# Every document must parse without a warning, or the rendered page may lose a
# table. The bad case is a list-table whose last row has more cells than its
# header.
DOCS := $(sort $(wildcard doc/*.rst)) tools/README.rst

.PHONY: check-docs check-docs-fault
check-docs: check-docs-fault
	python3 scripts/check_docs.py $(DOCS)

check-docs-fault:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_docs.py tests/cases/docs_bad_table.rst > $(CHECKS_DIR)/docs_bad_table.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then cat $(CHECKS_DIR)/docs_bad_table.log; echo "check-docs-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q 'row 3 does not contain the same number of items as row 1 (5 vs 3)' $(CHECKS_DIR)/docs_bad_table.log \
	  || { cat $(CHECKS_DIR)/docs_bad_table.log; echo "check-docs-fault: the uneven row was not caught"; exit 1; }; \
	echo "check-docs-fault: the table with an uneven row fails as it should"
