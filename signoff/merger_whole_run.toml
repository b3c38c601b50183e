# Power over the whole workload run, reported beside the window's goal
# Run only its power check: signoff run signoff/merger_whole_run.toml --only power
include = ["signoff/merger.limits.toml", "signoff/power.toml", "signoff/merger_block.toml"]
name = "merger-whole-run"
design = "$sources"

# Release 1.3.1's copy of the sources and its build: -D sources=... -D build=...
[vars]
build = "build/merger"
sources = "design.json"

[files]
synth = "$build/synth/merger.v"
def = "$build/final/merger.def"
gds = "$build/final/merger.gds"
