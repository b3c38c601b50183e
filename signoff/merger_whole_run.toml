# Power over the whole workload run, reported beside the window's goal
# Run only its power check: signoff run signoff/merger_whole_run.toml --only power
include = ["signoff/merger.limits.toml", "signoff/power.toml", "signoff/merger_block.toml"]
name = "merger-whole-run"
design = "design.json"

[vars]
build = "build/merger"

[files]
synth = "$build/synth/merger.v"
def = "$build/final/merger.def"
gds = "$build/final/merger.gds"
