include = ["signoff/cagayan_150.limits.toml", "signoff/chip.toml"]
name = "cagayan_150"
design = "design_150.json"

# The 150 MHz grade of the delivered chip: the same RTL, bench, layout flow
# and configuration as the 137 MHz levels, with the core clock at 6.667 ns.
# Its design file differs from the chip's only in that clock, so every bench
# run, the power virus among them, runs at +period_ns=6.667. It judges the
# IR ECO layout; -D layout=build/final/cagayan judges the routed chip at
# this grade, which gives the ECO's timing goals their reference.
[vars]
core_period = "6.667"
core_setup_uncertainty = "0.2"
layout = "build/eco/cagayan"

[files]
synth = "build/synth/cagayan.v"
def = "${layout}.def"
gds = "${layout}.gds"

# ECO TARGETS AT 150 MHZ
# The ECO's own goals hold at this grade too. The drop must end below the
# routed chip's at the 150 MHz virus (2.439 mV; the ECO layout gives
# 2.425 mV), and timing within 2 ps of the routed chip's at this grade
# (+0.1037 ns setup, +0.0596 ns hold). Both references come from this
# configuration run on the routed layout of the same build (make signoff
# runs it with -D layout=build/final/cagayan; runs/29).
[[goal]]
figure = "ir_drop_mv"
max = 2.43

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.1017

[[goal]]
figure = "hold_slack_ns"
min = 0.0576

# FROZEN
# The ECO adds supply metal and routes again the nets it cut. Cells,
# connections, ports, placement, the clock tree and the outline stay as
# routed, except for the clock cells that the ECO spreads at the hot spots.
# Those are listed here as the ECO writes them (build/eco/frozen_except.toml),
# and the list changes whenever the ECO moves other cells.
[frozen]
start = "build/final/cagayan.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["clkbuf_leaf_190__00811_", "clock_split_13"]
reason = "the IR ECO adds supply metal, routes again the signal nets that its via stacks cut, and moves the listed clock cells of a hot spot a few rows apart; every register below each of them and below its driver lies at least 50 ps above its class's worst end at both grades"
