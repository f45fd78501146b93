# DELIVERED LAYOUT
# HANDOFF_LAYOUT names the delivered layout without its ending (.def, .v,
# .gds). The ECO layout takes over from the final one once it exists.
HANDOFF_LAYOUT ?= $(if $(wildcard $(BUILD)/eco/$(TOP).def),$(BUILD)/eco/$(TOP),$(BUILD)/final/$(TOP))

# PINOUT
# Written from the delivered layout. check-pinout compares it with the placed
# chip in CI, since the pads are fixed at the floorplan.
PINOUT_ARGS = --settings $(FLOW_SETTINGS) --pads flow/pads.tcl --lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef

.PHONY: pinout
pinout: $(HANDOFF_LAYOUT).def
	python3 scripts/pinout.py --def $< $(PINOUT_ARGS) --out doc/pinout.rst
