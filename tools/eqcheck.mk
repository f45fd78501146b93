# EQUIVALENCE
# eqcheck proves the last netlist of the flow, scan flops and stitched chains
# included, against the RTL. It refuses paths through a link and inputs in its
# own folder, so it runs in the real build folder with its inputs one below.
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_HINTS ?= $(BUILD)/synth/stages
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: check-equiv

# The pads' own library makes them boxes, which would cut test_mode and
# scan_en off behind their input pads; tools/eqcheck/pads.lib gives the pads
# their logic alone, and the ring's filler, corner and bond pad cells no pins.
check-equiv: $(EQUIV_NETLIST)
	@test -d "$(realpath $(BUILD))" || { echo "check-equiv: no build folder"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_CELLS) $(EQUIV_DIR)/in/cells.lib
	cp tools/eqcheck/pads.lib $(EQUIV_DIR)/in/pads.lib
	cp $(EQUIV_SRAM) $(EQUIV_DIR)/in/sram.lib
	gatesyn ref --top $(TOP) -G WINDOW_DEPTH=$(WINDOW_DEPTH) \
	  --lib $(EQUIV_DIR)/in/cells.lib --lib $(EQUIV_DIR)/in/pads.lib --lib $(EQUIV_DIR)/in/sram.lib \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	cp tools/eqcheck/job.yaml $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
