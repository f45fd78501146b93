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
# The 137 MHz virus map of the routed chip in this build gives 2.165 mV at
# worst, and the ECO layout 2.153 mV (runs/28). The worst drop must end
# below the routed chip's, so that this goal fails on the routed layout.
# The patch-by-patch comparison (make eco-ir-picture) stays the finer check.
[[goal]]
figure = "ir_drop_mv"
max = 2.16

# The ECO works in supply metal alone: no cell of the routed chip is added,
# removed or resized, and none moves.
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
# grade (+0.1141 ns setup, +0.0607 ns hold in this build).
[[goal]]
figure = "setup_slack_ns"
min = 0.112

[[goal]]
figure = "hold_slack_ns"
min = 0.0587

[files]
synth = "build/synth/cagayan.v"
def = "${layout}.def"
gds = "${layout}.gds"

# FROZEN
# The ECO adds supply metal and routes again the nets it cut. Cells,
# connections, ports, placement, the clock tree and the outline stay as
# routed: the ECO moves no cell.
[frozen]
start = "build/final/cagayan.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the IR ECO adds supply metal and routes again the signal nets that its via stacks cut"
