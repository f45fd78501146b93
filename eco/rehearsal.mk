# METAL-ONLY REHEARSAL
# A copy of the delivered layout with one metal revision bit flipped in
# metal and vias alone, through two spare inverters, and the netlist of the
# RTL with that bit set. Sign-off's frozen check (base layers kept) and its
# equivalence check judge the pair. Nothing here is released.
REHEARSAL_DIR := $(BUILD)/rehearsal
REHEARSAL_BIT := 0
REHEARSAL_REVISION := 1
REHEARSAL_START ?= $(ECO_DEF)
REHEARSAL_DEF := $(REHEARSAL_DIR)/layout/$(TOP).def
REHEARSAL_SIGNOFF := signoff/$(TOP)_metal.toml
REHEARSAL_OUT := $(BUILD)/signoff/$(TOP)_metal

.PHONY: rehearsal rehearsal-synth rehearsal-layout

rehearsal-synth:
	$(MAKE) synth BUILD=$(REHEARSAL_DIR) METAL_REVISION=$(REHEARSAL_REVISION)

rehearsal-layout: $(REHEARSAL_DEF)

$(REHEARSAL_DEF): eco/metal_rehearsal.tcl | $(REHEARSAL_START)
	$(call run_stage,$(@D),DESIGN_TOP=$(TOP) THREADS=$(THREADS) REHEARSAL_START=$(REHEARSAL_START) \
	  REHEARSAL_BIT=$(REHEARSAL_BIT) STAGE_DIR=$(@D) $(PLACE_ROUTE) eco/metal_rehearsal.tcl)

rehearsal: rehearsal-synth rehearsal-layout
	signoff run $(REHEARSAL_SIGNOFF) -j $(SIGNOFF_CORES) --only frozen,equiv --out $(REHEARSAL_OUT)
