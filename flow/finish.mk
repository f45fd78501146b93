# FINISHING: GDS, SIGN-OFF AND NETLIST CHECKS

FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FINAL_GDS := $(BUILD)/final/$(TOP).gds
GDS_DIR := $(BUILD)/gds
SIMCHECK_DIR := $(BUILD)/simcheck
IR_DIR := $(BUILD)/ir
FAULT_DIR := $(BUILD)/finish-faults

KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(KIT)/libs.ref/sg13g2_sram
SRAM_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_DRC := $(KIT)/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: gds drc signoff scan-sim x-sim ir-picture finish-faults \
        gds-fault fill-fault scan-sim-fault x-sim-fault ir-picture-fault

# GDS
# GDS_LAYOUT names a DEF without its ending. Its stage folder names the work
# folder, so `make gds GDS_LAYOUT=build/place/cagayan` streams the placed chip
# into build/gds/place and leaves the final one alone.
GDS_LAYOUT ?= $(BUILD)/final/$(TOP)
GDS_STAGE = $(notdir $(patsubst %/,%,$(dir $(GDS_LAYOUT))))
GDS_WORK = $(GDS_DIR)/$(GDS_STAGE)
GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_PLATFORM)/lef/sg13g2_io.lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef $(KIT_SRAM)/lef/$(SRAM_MACRO).lef
GDS_LIBRARIES := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_PLATFORM)/gds/sg13g2_io.gds \
  $(KIT_PLATFORM)/gds/bondpad_70x70.gds $(KIT_SRAM)/gds/$(SRAM_MACRO).gds
GDS_THREADS := 4

gds: $(GDS_WORK)/density.rpt
ifeq ($(GDS_STAGE),final)
gds: $(FINAL_GDS)
endif

$(GDS_WORK)/$(TOP)_merged.gds: $(GDS_LAYOUT).def scripts/gds_merge.py
	@mkdir -p $(@D)
	python3 scripts/gds_merge.py --def $< --lyt $(KIT_PLATFORM)/sg13g2.lyt --lef $(GDS_LEFS) \
	  --gds $(GDS_LIBRARIES) --out $@ > $(@D)/merge.log 2>&1 || { cat $(@D)/merge.log; exit 1; }
	@grep -v "^Warning" $(@D)/merge.log

$(GDS_WORK)/$(TOP).gds: $(GDS_WORK)/$(TOP)_merged.gds scripts/seal_and_fill.py
	python3 scripts/seal_and_fill.py --input $< --top $(TOP) --output $@ \
	  --report $(@D)/fill_density.rpt --threads $(GDS_THREADS) > $(@D)/fill.log 2>&1 || { cat $(@D)/fill.log; rm -f $@; exit 1; }
	@cat $(@D)/fill.log

# The kit's own density deck judges the filled chip; a report with any marker fails.
$(GDS_WORK)/density.rpt: $(GDS_WORK)/$(TOP).gds
	rm -rf $(@D)/density
	python3 $(KIT_DRC) --path=$< --topcell=$(TOP) --density_only --density_thr=$(GDS_THREADS) \
	  --run_dir=$(@D)/density > $(@D)/density.log 2>&1 || true
	@report=$$(ls $(@D)/density/*.lyrdb 2> /dev/null | head -1); \
	if [ -z "$$report" ] || ! grep -q "density table completed" $(@D)/density.log; then \
	  echo "density: the kit's deck did not finish, see $(@D)/density.log"; exit 1; fi; \
	grep -o "<category>[^<]*</category>" $$report | sed "s/<[^>]*>//g; s/'//g" | sort | uniq -c > $(@D)/density_markers.rpt; \
	grep "Density %" $(@D)/density.log | sed 's/.*: //' > $@.part; \
	if [ -s $(@D)/density_markers.rpt ]; then \
	  cat $@.part $(@D)/density_markers.rpt; rm -f $@.part; echo "density: the kit's deck found markers"; exit 1; fi; \
	mv $@.part $@; cat $@; echo "density: no marker"

$(FINAL_GDS): $(GDS_DIR)/final/$(TOP).gds $(GDS_DIR)/final/density.rpt
	cp $< $@

# DRC
# The kit's full deck on the streamed chip, four parts at a time. DRC_OPTIONS
# takes --disable_extra_rules for trials. The kit's bond pad breaks Pad.fR on
# the kit's own I/O cells, and two of the pads' ESD clamps have Metal1 pins
# off the 5 nm grid; those rules are counted and any other fails.
DRC_OPTIONS ?=
DRC_KIT_MARKERS := Pad.fR_M1 Pad.fR_M2 Pad.fR_M3 Pad.fR_M4 Pad.fR_M5 Pad.fR_TM1 Pad.fR_TM2 metal1_pin_Offgrid
drc: $(GDS_WORK)/$(TOP).gds
	rm -rf $(GDS_WORK)/drc
	@start=$$(date +%s); \
	python3 $(KIT_DRC) --path=$< --topcell=$(TOP) --mp=4 --density_thr=4 --no_density $(DRC_OPTIONS) \
	  --run_dir=$(GDS_WORK)/drc > $(GDS_WORK)/drc.log 2>&1; \
	echo "drc: $$(( $$(date +%s) - start )) s" | tee $(GDS_WORK)/drc_time.rpt
	@grep -q "Total DRC Run time" $(GDS_WORK)/drc.log || { echo "drc: the kit's deck did not finish, see $(GDS_WORK)/drc.log"; exit 1; }
	@cat $(GDS_WORK)/drc/*.lyrdb | grep -o "<category>[^<]*</category>" | sed "s/<[^>]*>//g; s/'//g" \
	  | sort | uniq -c | sort -rn > $(GDS_WORK)/drc_markers.rpt; \
	cat $(GDS_WORK)/drc_markers.rpt; \
	other=$$(awk -v known="$(DRC_KIT_MARKERS)" 'BEGIN {split(known, list, " "); for (i in list) kit[list[i]] = 1} \
	  !($$2 in kit) {n += $$1} END {print n + 0}' $(GDS_WORK)/drc_markers.rpt); \
	echo "drc: $$other markers outside the kit's own pad ring rules"; \
	[ "$$other" -eq 0 ]

# NETLIST SIMULATIONS
# The final netlist runs with the kit's own cell, pad and SRAM models.
SIM_NETLIST ?= $(FINAL_NETLIST)
SIM_MODELS := $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_SRAM)/verilog/$(SRAM_MACRO).v \
  $(KIT_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The scan-shift runs take the layout's delays at every corner of the views
# and judge every timing check, those of the scan inputs among them, which
# the BIST runs leave out.
SCAN_SIM = status=0; $(foreach corner,$(VIEWS_CORNERS),start=$$(date +%s); \
  python3 scripts/scan_shift_sim --netlist $(SIM_NETLIST) --top $(TOP) --models $(SIM_MODELS) \
  --simulator '$(NETLIST_SIMULATOR_SDF)' --sdf $(VIEWS_DIR)/$(TOP)_$(corner).sdf --sdf-delays $(SDF_DELAYS_$(corner)) \
  --scan-sdc constraints/scan.sdc --work $(SIMCHECK_DIR)/scan_$(corner) > $(SIMCHECK_DIR)/scan_$(corner).log 2>&1 || status=1; \
  echo "scan $(corner), $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(SIMCHECK_DIR)/scan_$(corner).log)";) \
  exit $$status

X_SIM = python3 scripts/x_sim --netlist $(SIM_NETLIST) --top $(TOP) --models $(SIM_MODELS) \
  --simulator '$(NETLIST_SIMULATOR)' --work $(SIMCHECK_DIR)/x

scan-sim: $(SIM_NETLIST)
	@mkdir -p $(SIMCHECK_DIR)
	@$(SCAN_SIM)

x-sim: $(SIM_NETLIST)
	$(X_SIM)

# IR PICTURE
# Sign-off takes power at the typical corner, whose supply is 1.2 V.
SIGNOFF_OUT := build/signoff/$(TOP)
IR_SUPPLY := 1.2
IR_DEF ?= $(FINAL_DEF)

IR_PICTURE = python3 scripts/ir_picture.py --ir $(SIGNOFF_OUT)/ir --def $(IR_DEF) --lef $(KIT_SRAM)/lef/$(SRAM_MACRO).lef \
  --limits signoff/cagayan.limits.toml --supply $(IR_SUPPLY) --title "Power virus, static drop" \
  --out $(IR_DIR)/$(TOP)_ir.png

ir-picture:
	$(IR_PICTURE)

# SIGN-OFF
# Every stage is rebuilt as far as it is out of date, from synthesis to the
# filled GDS. Sign-off first judges the routed chip for timing, power and IR
# at both grades, which gives the ECO its power-virus IR map, its protected
# ends and the reference of its goals. The ECO's layout is the one delivered:
# the whole runs at each grade (cagayan_eco, cagayan_150), the own
# simulations, the clock report, the maps before and after, the BIST run and
# the views are made from it, while the whole 137 MHz run of the routed chip
# (cagayan) goes on beside them. The margins of each class of path come from
# every level's timing reports, and the metal-only rehearsal starts from the
# delivered layout. Every step runs even when one before it fails; each
# step's verdict and time go to signoff_steps.rpt, and the target fails if
# any step failed. SIGNOFF_FLAGS takes --record for the runs that are kept.
SIGNOFF_FLAGS ?=
ECO_LAYOUT := $(BUILD)/eco/$(TOP)
SIGNOFF_150 := signoff/$(TOP)_150.toml
SIGNOFF_ROUTED_OUT := build/signoff/$(TOP)_routed
SIGNOFF_150_ROUTED_OUT := build/signoff/$(TOP)_150_routed

SIGNOFF_STEPS := $(BUILD)/signoff_steps.rpt

signoff: $(FINAL_GDS) $(FINAL_NETLIST)
	@status=0; mkdir -p $(BUILD); rm -f $(SIGNOFF_STEPS); \
	step() { name=$$1; shift; start=$$(date +%s); "$$@"; code=$$?; \
	  echo "$$([ $$code -eq 0 ] && echo PASS || echo FAIL) $$name, $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_STEPS); \
	  return $$code; }; \
	step cagayan_150_routed signoff run $(SIGNOFF_150) -j $(SIGNOFF_CORES) --only slack,power,ir -D layout=$(BUILD)/final/$(TOP) \
	  --out $(SIGNOFF_150_ROUTED_OUT) > $(BUILD)/signoff_150_routed.log 2>&1 & routed_150=$$!; \
	step cagayan_routed signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack,power,ir \
	  --out $(SIGNOFF_ROUTED_OUT) > $(BUILD)/signoff_routed.log 2>&1 || status=1; \
	wait $$routed_150 || status=1; tail -3 $(BUILD)/signoff_routed.log $(BUILD)/signoff_150_routed.log; \
	step eco $(MAKE) eco THREADS=$(THREADS) || status=1; \
	step eco-estimate $(MAKE) eco-estimate THREADS=$(THREADS) || status=1; \
	step cagayan signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1 & routed=$$!; \
	step cagayan_150 signoff run $(SIGNOFF_150) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_150.log 2>&1 & eco_150=$$!; \
	step cagayan_eco signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_eco.log 2>&1 & eco_137=$$!; \
	step rehearsal $(MAKE) rehearsal THREADS=$(THREADS) > $(BUILD)/rehearsal.log 2>&1 & rehearsal=$$!; \
	step clock-report $(MAKE) clock-report CLOCK_LAYOUT=$(ECO_LAYOUT).def || status=1; \
	step x-sim $(MAKE) x-sim SIM_NETLIST=$(ECO_LAYOUT).v || status=1; \
	step scan-sim-timing-fault $(MAKE) scan-sim-timing-fault SIM_NETLIST=$(ECO_LAYOUT).v HANDOFF_LAYOUT=$(ECO_LAYOUT) || status=1; \
	step scan-sim $(MAKE) scan-sim SIM_NETLIST=$(ECO_LAYOUT).v HANDOFF_LAYOUT=$(ECO_LAYOUT) || status=1; \
	step bist-sim-fault $(MAKE) bist-sim-fault HANDOFF_LAYOUT=$(ECO_LAYOUT) || status=1; \
	step bist-sim-timing-fault $(MAKE) bist-sim-timing-fault HANDOFF_LAYOUT=$(ECO_LAYOUT) || status=1; \
	step bist-sim $(MAKE) bist-sim HANDOFF_LAYOUT=$(ECO_LAYOUT) || status=1; \
	step bist-switch-sweep $(MAKE) bist-switch-sweep HANDOFF_LAYOUT=$(ECO_LAYOUT) || status=1; \
	step views $(MAKE) views HANDOFF_LAYOUT=$(ECO_LAYOUT) || status=1; \
	wait $$routed || status=1; tail -3 $(BUILD)/signoff.log; \
	wait $$eco_150 || status=1; tail -5 $(BUILD)/signoff_150.log; \
	wait $$eco_137 || status=1; tail -5 $(BUILD)/signoff_eco.log; \
	wait $$rehearsal || status=1; tail -5 $(BUILD)/rehearsal.log; \
	step ir-picture $(IR_PICTURE) || status=1; \
	step eco-ir-picture $(MAKE) eco-ir-picture ECO_SIGNOFF_OUT=$(SIGNOFF_OUT)_eco || status=1; \
	step margins-levels $(MAKE) margins-levels || status=1; \
	echo "make signoff, every step:"; cat $(SIGNOFF_STEPS); \
	exit $$status

# FAULT CASES
# Each own check runs once on a broken input and must fail for the planted
# reason.
finish-faults: gds-fault fill-fault wide-space-fault scan-sim-fault x-sim-fault ir-picture-fault eco-ir-fault eco-ir-margin-fault
	@echo "finish-faults: every planted fault was caught"

# The broken cases take seconds, so CI shows on every run that the checks
# still fail them.
ci: finish-faults

define expect_failure
	@mkdir -p $(FAULT_DIR); \
	$(2) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then cat $(FAULT_DIR)/$(1).log; echo "$(1): passed a broken input"; exit 1; fi; \
	grep -q $(3) $(FAULT_DIR)/$(1).log || { cat $(FAULT_DIR)/$(1).log; echo "$(1): failed for another reason"; exit 1; }; \
	echo "$(1): caught, $$(grep -m1 $(3) $(FAULT_DIR)/$(1).log)"
endef

# A memory whose LEF the kit ships without a layout.
gds-fault:
	$(call expect_failure,$@,python3 scripts/gds_merge.py --def tests/cases/gds_memory_without_layout.def \
	  --lyt $(KIT_PLATFORM)/sg13g2.lyt --lef $(GDS_LEFS) $(KIT_SRAM)/lef/RM_IHPSG13_2P_64x32_c2.lef \
	  --gds $(GDS_LIBRARIES) --out $(FAULT_DIR)/memory.gds,"RM_IHPSG13_2P_64x32_c2: no layout")

# Metal1 already over its maximum density, which fill cannot mend; the kit's
# deck must agree.
fill-fault:
	$(call expect_failure,$@,python3 scripts/seal_and_fill.py --input tests/cases/fill_solid_metal1.gds --top $(TOP) \
	  --output $(FAULT_DIR)/solid_metal1.gds --threads $(GDS_THREADS),"^Metal1 .* FAIL ")
	$(call expect_failure,fill-fault-deck,python3 $(KIT_DRC) --path=$(FAULT_DIR)/solid_metal1.gds --topcell=$(TOP) \
	  --density_only --density_thr=$(GDS_THREADS) --run_dir=$(FAULT_DIR)/solid_metal1_density,"Violated rules are.*'M1.k'")

# The own wide-line spacing deck, which sign-off's drc runs beside the kit's,
# on a drawn case: pairs of two wide lines closer than the kit's rule, which
# the kit's deck does not report, and pairs at the rule.
WIDE_SPACE_DECK := signoff/decks/wide_space.drc

# KLayout takes a relative report path from the layout's folder, so both
# paths are absolute.
WIDE_SPACE_CASE := $(abspath $(FAULT_DIR))/wide_space_case

wide-space-fault:
	@mkdir -p $(FAULT_DIR)
	@rm -f $(WIDE_SPACE_CASE).gds $(WIDE_SPACE_CASE).lyrdb
	@python3 scripts/wide_space_case.py --draw $(WIDE_SPACE_CASE).gds
	@klayout -b -r $(WIDE_SPACE_DECK) -rd input=$(WIDE_SPACE_CASE).gds -rd top_cell=wide_space_case \
	  -rd report=$(WIDE_SPACE_CASE).lyrdb > $(WIDE_SPACE_CASE).log 2>&1 \
	  || { cat $(WIDE_SPACE_CASE).log; echo "$@: the deck stopped"; exit 1; }
	@python3 scripts/wide_space_case.py --judge $(WIDE_SPACE_CASE).lyrdb

scan-sim-fault:
	$(call expect_failure,$@,python3 scripts/scan_shift_sim --netlist tests/cases/scan_chain_broken.v --top $(TOP) \
	  --models $(SIM_MODELS) --simulator '$(NETLIST_SIMULATOR)' --work $(FAULT_DIR)/scan,"FAIL scan_shift_sim: chain 5 ")

x-sim-fault:
	$(call expect_failure,$@,python3 scripts/x_sim --netlist tests/cases/x_reset_broken.v --top $(TOP) \
	  --models $(SIM_MODELS) --simulator '$(NETLIST_SIMULATOR)' --work $(FAULT_DIR)/x,"unknown after reset: out_valid$$")

ir-picture-fault:
	$(call expect_failure,$@,python3 scripts/ir_picture.py --ir tests/cases/ir_no_voltage \
	  --def tests/cases/gds_memory_without_layout.def --limits signoff/cagayan.limits.toml --supply $(IR_SUPPLY) \
	  --out $(FAULT_DIR)/ir.png,"lacks the columns Voltage")
