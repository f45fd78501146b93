include = ["signoff/cagayan.limits.toml", "signoff/chip.toml"]
design = "design.json"

[vars]
layout = "build/final/cagayan"   # -D layout=build/place/cagayan judges the placed chip

[files]
synth = "build/synth/cagayan.v"
def = "${layout}.def"
gds = "${layout}.gds"
