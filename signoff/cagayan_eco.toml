include = ["signoff/cagayan.limits.toml", "signoff/chip.toml"]
name = "cagayan_eco"
design = "design.json"

# The power-virus ECO of the frozen routed chip. Every part of the chip's
# configuration but the layout comes from the shared file. The drop at each
# hot spot must fall below its figure before the ECO, which comes from the
# whole run of the same build; make signoff compares the two maps patch by
# patch (eco-ir-picture) and fails otherwise.
[vars]
layout = "build/eco/cagayan"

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
