include = ["signoff/cagayan.limits.toml", "signoff/chip.toml"]
name = "cagayan_eco"
design = "design.json"

# The power-virus ECO of the frozen routed chip. Every part of the chip's
# configuration but the layout comes from the shared file. The drop at each
# hot spot must fall below its figure before the ECO, which comes from the
# whole run of the same build; make signoff compares the two maps patch by
# patch (eco-ir-picture) and fails otherwise.
[vars]
# The 137 MHz grade.
core_period = "7.299"
core_setup_uncertainty = "0.219"
layout = "build/eco/cagayan"

# ECO TARGETS
# The 137 MHz virus map of the routed chip in this build gives 2.291 mV at
# worst (development build, runs/38). The worst drop must end below the
# routed chip's, so that this goal fails on the routed layout.
# The patch-by-patch comparison (make eco-ir-picture) stays the finer check.
[[goal]]
figure = "ir_drop_mv"
max = 2.290

# The ECO works in supply metal and clock cell places alone: no cell of the
# routed chip is added, removed or resized, and only the clock cells listed
# under [frozen] move.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Its timing must stay within 2 ps of the routed chip's worst ends at this
# grade (+0.11571 ns setup, +0.04961 ns hold in this build).
[[goal]]
figure = "setup_slack_ns"
min = 0.1138

[[goal]]
figure = "hold_slack_ns"
min = 0.0477

[files]
synth = "build/synth/cagayan.v"
def = "${layout}.def"
gds = "${layout}.gds"

# FROZEN
# The ECO adds supply metal and routes again the nets it cut. Cells,
# connections, ports, placement, the clock tree and the outline stay as
# routed. A clock cell that the ECO spreads at a hot spot would be listed
# here under except, as the ECO writes them (build/eco/frozen_except.toml).
# In this build it moves one clock buffer at the third hot spot, by 16.3 um,
# to a free site where the routed chip's drop is lower on both nets
# (build/eco/clock_moves.rpt).
[frozen]
start = "build/final/cagayan.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "clkbuf_4_11__f_clock_tap_fifo_1_out",
]
reason = "the IR ECO adds supply metal and routes again the signal nets that its via stacks cut; it may move a clock cell of a hot spot to a free site nearby whose drop is lower on both nets, only where every register below it and below its driver lies at least 50 ps above its class's worst end at both grades, and in this build it moves one"
