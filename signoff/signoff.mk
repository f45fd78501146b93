# SIGN-OFF
SIGNOFF_CONFIG := signoff/cagayan.toml
SIGNOFF_CORES := 4
FLOW_SETTINGS := flow/settings.tcl
PLACED_DEF ?= build/place/cagayan.def
CHECKS_DIR := build/checks

.PHONY: check-quick check-early check-crossings check-floorplan check-floorplan-fault \
        check-noise check-noise-fault check-pinout check-pinout-fault

check-quick:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-quick

check-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out build/signoff-early

# The crossings check reads a layout, so it runs here on the placed chip.
check-crossings: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only crossings \
	  -D layout=$(basename $(PLACED_DEF)) --out $(CHECKS_DIR)/crossings

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(PLACED_DEF) check-floorplan-fault
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(FLOW_SETTINGS)

# The broken case plants one fault for each of these checks and none for the
# others, so the first list must fail and the second must pass.
FLOORPLAN_FAULTS := pin_sides supply_pads macro_orientation keepouts routing_layers scan_chains
FLOORPLAN_CLEAN := pad_count pin_order utilization

check-floorplan-fault:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	  --settings tests/cases/floorplan_bad_settings.tcl > $(CHECKS_DIR)/floorplan_bad.log; \
	status=$$?; cat $(CHECKS_DIR)/floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-fault: exit $$status where 1 was expected"; exit 1; fi; \
	for item in $(FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$item:" $(CHECKS_DIR)/floorplan_bad.log || { echo "check-floorplan-fault: $$item was not caught"; exit 1; }; \
	done; \
	for item in $(FLOORPLAN_CLEAN); do \
	  grep -q "^PASS $$item:" $(CHECKS_DIR)/floorplan_bad.log || { echo "check-floorplan-fault: $$item failed without a fault"; exit 1; }; \
	done; \
	echo "check-floorplan-fault: every planted fault was caught"

# OUTPUT NOISE
check-noise: $(PLACED_DEF) check-noise-fault
	python3 scripts/check_output_noise.py --def $(PLACED_DEF) --settings $(FLOW_SETTINGS)

# The earlier pad plan, with the I/O supply pads on the north edge, must fail.
check-noise-fault:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_output_noise.py --def tests/cases/output_noise_north.def \
	  --settings $(FLOW_SETTINGS) > $(CHECKS_DIR)/output_noise_north.log; \
	status=$$?; cat $(CHECKS_DIR)/output_noise_north.log; \
	if [ $$status -ne 1 ]; then echo "check-noise-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q "^FAIL IOVSS:" $(CHECKS_DIR)/output_noise_north.log || { echo "check-noise-fault: the ground bounce was not caught"; exit 1; }; \
	echo "check-noise-fault: the north-edge supply plan fails as it should"

# PINOUT
# The pads are fixed at the floorplan, so the placed chip must give the
# committed pinout exactly.
check-pinout: $(PLACED_DEF) check-pinout-fault
	python3 scripts/pinout.py --def $(PLACED_DEF) $(PINOUT_ARGS) --expected doc/pinout.rst

# The bad pinout has out_data[0] and out_data[1] swapped.
check-pinout-fault: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/pinout.py --def $(PLACED_DEF) $(PINOUT_ARGS) --expected tests/cases/pinout_swapped.rst \
	  > $(CHECKS_DIR)/pinout_swapped.log; \
	status=$$?; tail -n 1 $(CHECKS_DIR)/pinout_swapped.log; \
	if [ $$status -ne 1 ]; then echo "check-pinout-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q '^FAIL pinout: .* differs from the layout in 2 pads: out_data\[0\], out_data\[1\]$$' $(CHECKS_DIR)/pinout_swapped.log \
	  || { echo "check-pinout-fault: the swapped pads were not caught"; exit 1; }; \
	echo "check-pinout-fault: the swapped pinout fails as it should"

# MARGINS BY CLASS OF PATH
# Reads the timing reports of a whole sign-off run of one level and writes the
# worst setup and hold end of each class of path. The fixture with an end in
# no known unit must fail.
MARGINS_LEVEL ?= cagayan_eco
MARGINS_FLAGS ?=
REPORTS_DIR := build/reports

# The 150 MHz levels must leave 1% of the period beyond the uncertainty in
# every class, and the ECO layout may lose no more than 10 ps in any class
# against the routed chip at either grade. The chip's worst setup and hold
# ends keep their 2 ps bound in the ECO levels' own goals.
MARGIN_150_NS := 0.067
MARGIN_ECO_NS := 0.010

.PHONY: margins margins-fault margins-levels
margins:
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/margins_by_class.py $(MARGINS_FLAGS) build/signoff/$(MARGINS_LEVEL) > $(REPORTS_DIR)/margins_$(MARGINS_LEVEL).rst \
	  || { grep "^FAIL" $(REPORTS_DIR)/margins_$(MARGINS_LEVEL).rst; exit 1; }
	@tail -1 $(REPORTS_DIR)/margins_$(MARGINS_LEVEL).rst

# Every level of a whole run: the tables, the 150 MHz margin and the ECO's
# loss against the routed chip at each grade.
margins-levels:
	@status=0; \
	$(MAKE) --no-print-directory margins MARGINS_LEVEL=cagayan || status=1; \
	$(MAKE) --no-print-directory margins MARGINS_LEVEL=cagayan_eco \
	  MARGINS_FLAGS="--against build/signoff/cagayan --tolerance $(MARGIN_ECO_NS)" || status=1; \
	$(MAKE) --no-print-directory margins MARGINS_LEVEL=cagayan_150_routed MARGINS_FLAGS="--min-setup $(MARGIN_150_NS)" || status=1; \
	$(MAKE) --no-print-directory margins MARGINS_LEVEL=cagayan_150 \
	  MARGINS_FLAGS="--min-setup $(MARGIN_150_NS) --against build/signoff/cagayan_150_routed --tolerance $(MARGIN_ECO_NS)" || status=1; \
	exit $$status

margins-fault:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/margins_by_class.py --modes func tests/cases/margins/good > $(CHECKS_DIR)/margins_good.log \
	  || { cat $(CHECKS_DIR)/margins_good.log; echo "margins-fault: the good fixture failed"; exit 1; }
	@python3 scripts/margins_by_class.py --modes func tests/cases/margins/unclassed > $(CHECKS_DIR)/margins_unclassed.log; \
	status=$$?; cat $(CHECKS_DIR)/margins_unclassed.log; \
	if [ $$status -ne 1 ]; then echo "margins-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q "^FAIL margins: no class for" $(CHECKS_DIR)/margins_unclassed.log || { echo "margins-fault: the unclassed end was not caught"; exit 1; }; \
	echo "margins-fault: an end outside every class fails as it should"
	@python3 scripts/margins_by_class.py --modes func --against tests/cases/margins/good tests/cases/margins/good \
	  > $(CHECKS_DIR)/margins_same.log || { cat $(CHECKS_DIR)/margins_same.log; echo "margins-fault: a level failed against itself"; exit 1; }
	@python3 scripts/margins_by_class.py --modes func --against tests/cases/margins/good --tolerance $(MARGIN_ECO_NS) \
	  tests/cases/margins/eco_within > $(CHECKS_DIR)/margins_within.log \
	  || { cat $(CHECKS_DIR)/margins_within.log; echo "margins-fault: a class that lost 8 ps failed"; exit 1; }
	@python3 scripts/margins_by_class.py --modes func --against tests/cases/margins/good --tolerance $(MARGIN_ECO_NS) \
	  tests/cases/margins/eco_lost > $(CHECKS_DIR)/margins_lost.log; status=$$?; grep "^FAIL" $(CHECKS_DIR)/margins_lost.log; \
	if [ $$status -ne 1 ]; then echo "margins-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q "^FAIL margins: SRAM reads .*: setup lost 0.0120 ns" $(CHECKS_DIR)/margins_lost.log || { echo "margins-fault: the lost margin was not caught"; exit 1; }; \
	echo "margins-fault: a class that lost 12 ps against the layout before fails as it should"
	@python3 scripts/margins_by_class.py --modes func --min-setup $(MARGIN_150_NS) tests/cases/margins/good \
	  > $(CHECKS_DIR)/margins_thin.log; status=$$?; grep "^FAIL" $(CHECKS_DIR)/margins_thin.log; \
	if [ $$status -ne 1 ]; then echo "margins-fault: exit $$status where 1 was expected"; exit 1; fi; \
	grep -q "^FAIL margins: Register read-back .*: setup +0.0276 ns is below +0.0670 ns" $(CHECKS_DIR)/margins_thin.log || { echo "margins-fault: the thin margin was not caught"; exit 1; }; \
	echo "margins-fault: a class under the 150 MHz margin fails as it should"
