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

# FROZEN
# As for the ECO at 137 MHz: cells, connections, ports and the outline stay
# as routed, and the clock cells that the ECO spreads may move.
[frozen]
start = "build/final/cagayan.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["clock_*", "clkbuf_*"]
reason = "the IR ECO spreads the clock cells that stood in a hot spot by a few rows and legalizes them"
