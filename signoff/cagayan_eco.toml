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
# The virus map of the routed chip in the release build gives 2.113 mV on VDD
# and 2.083 mV on VSS (runs/23_release.rst); the ECO layout gave 1.815 and
# 1.965 mV. The worst drop of either net must end below both figures before
# the ECO, so that this goal fails on the routed layout. The patch-by-patch
# comparison (make eco-ir-picture) stays the finer check.
[[goal]]
figure = "ir_drop_mv"
max = 2.0

# The ECO works in supply metal and a few clock cells: no cell of the routed
# chip is added, removed or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Its timing must stay within 2 ps of the routed chip's worst ends
# (+0.0278 ns setup, +0.0588 ns hold in the release run).
[[goal]]
figure = "setup_slack_ns"
min = 0.026

[[goal]]
figure = "hold_slack_ns"
min = 0.057

[files]
synth = "build/synth/cagayan.v"
def = "${layout}.def"
gds = "${layout}.gds"

# FROZEN
# The ECO adds supply metal, moves clock cells within its patches and routes
# again the nets it cut or moved. Cells, connections, ports and the outline
# stay as routed. The clock cells may move: the ECO spreads those that
# stand in a hot spot (build/eco/clock_moves.rpt lists them), and the tree's
# generated names follow the layout it starts from.
[frozen]
start = "build/final/cagayan.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["clock_*", "clkbuf_*"]
reason = "the IR ECO spreads the clock cells that stood in a hot spot by a few rows and legalizes them"
