include = ["signoff/cagayan.limits.toml", "signoff/chip.toml"]
name = "cagayan_metal"
design = "design.json"

# A metal-only change of the delivered layout. The base layers (every cell
# in its place, fill included) must stay as delivered, and the layout must
# equal the netlist of the changed RTL. Kept for the next such change; it
# now judges the rehearsal, which flips metal revision bit 0 (make
# rehearsal).
[vars]
core_period = "7.299"
core_setup_uncertainty = "0.219"
layout = "build/rehearsal/layout/cagayan"

[files]
synth = "build/rehearsal/synth/cagayan.v"
def = "${layout}.def"
gds = "${layout}.gds"

[frozen]
start = "build/eco/cagayan.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires tie cells and spare cells in metal and vias; the base layers stay as delivered"
