include = ["signoff/cagayan.limits.toml", "signoff/chip.toml"]
design = "design.json"

[vars]
# The 137 MHz grade.
core_period = "7.299"
core_setup_uncertainty = "0.219"
layout = "build/final/cagayan"   # -D layout=build/place/cagayan judges the placed chip

[files]
synth = "build/synth/cagayan.v"
def = "${layout}.def"
gds = "${layout}.gds"
