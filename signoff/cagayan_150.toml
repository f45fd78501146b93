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
# routed chip's at the 150 MHz virus (2.467 mV), and timing within 2 ps of
# the routed chip's at this grade (+0.11571 ns setup, +0.04961 ns hold).
# Both references come from this configuration run on the routed layout of
# the same build (make signoff runs it with -D layout=build/final/cagayan;
# development build, runs/38).
[[goal]]
figure = "ir_drop_mv"
max = 2.466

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
min = 0.1138

[[goal]]
figure = "hold_slack_ns"
min = 0.0477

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
