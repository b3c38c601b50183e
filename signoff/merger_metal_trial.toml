# Frozen base layers of a metal-only change on the routed release database
# Run only its frozen check: signoff run signoff/merger_metal_trial.toml --only frozen
include = ["signoff/merger.limits.toml", "signoff/power.toml", "signoff/merger_block.toml"]
name = "merger-metal-trial"
design = "design.json"

[vars]
build = "build/merger"

[files]
synth = "$build/synth/merger.v"
def = "$build/metal_eco/merger.def"
gds = "$build/metal_eco/merger.gds"

# The change rewires spare cells and reroutes their nets, so the cells, their
# places, fill, pins and outline must all stay as the routed start has them.
[frozen]
start = "$build/final/merger.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps every cell, fill cell, pin and the outline of the routed database"
