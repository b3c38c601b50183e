# Release 1.3.1: STATUS.drained and REVISION, a metal-only change on release 1.3's routed database
include = ["signoff/merger.limits.toml", "signoff/power.toml", "signoff/merger_block.toml"]
name = "merger-metal"
design = "build/merger_1_3_1/src/design.json"

[vars]
build = "build/merger_1_3_1"
base = "build/merger"

# The reference netlist is release 1.3's synthesized netlist with the change
# made in it as in the layout (make metal-golden, eco/golden.py). A fresh
# synthesis of release 1.3.1's RTL restructures logic that the change does not
# touch, and the equivalence check left a multiplier bit of it undecided
# (runs/metal_release_1_3_1.rst). The rtl check compares the layout with
# release 1.3.1's RTL itself.
[files]
synth = "$build/golden/merger.v"
def = "$build/final/merger.def"
gds = "$build/final/merger.gds"

# Power window of release 1.2 and 1.3 (signoff/merger.toml)
[power]
from_ns = 11987.5
to_ns = 21807.5

# Release 1.3's base layers stay: the change takes spare cells and reroutes
# their nets, so every cell, its place and orientation, the fill, the pins,
# their order and the outline stay as the routed start has them. The router
# works on Metal1 to Metal5, so the supply straps on TopMetal1 and their
# vias down to Metal5 stay too; Metal1 and Metal5 also carry the router's
# wires beside the grid's rails.
[frozen]
start = "$base/final/merger.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change on release 1.3's routed database keeps every cell, fill cell, pin and the outline, and the supply straps above the routing layers"

# The change adds, removes, resizes and moves no cell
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
figure = "cells_moved"
max = 0

# Release 1.2's and 1.3's power goal (signoff/merger.toml)
[[goal]]
figure = "power_mw"
max = 268.65

# Hand-off views of release 1.3.1, as make metal-views writes them into
# $build/views and make metal-views-copy commits them
[[rebuilt]]
committed = "views/release_1_3_1/merger.lef"
built = "$build/views/merger.lef"

[[rebuilt]]
committed = "views/release_1_3_1/merger_*.lib"
built = "$build/views/merger_*.lib"

[[rebuilt]]
committed = "views/release_1_3_1/merger_*.sdc"
built = "$build/views/merger_*.sdc"

[[rebuilt]]
committed = "views/release_1_3_1/merger_pins.csv"
built = "$build/views/merger_pins.csv"

[[rebuilt]]
committed = "views/release_1_3_1/merger_scan_chains.txt"
built = "$build/views/merger_scan_chains.txt"

[[rebuilt]]
committed = "views/release_1_3_1/merger_conformance.txt"
built = "$build/views/merger_conformance.txt"

# Fault of the base check: one byte of release 1.3's rebuilt netlist changed
[[fault]]
name = "base_netlist_changed"
build = "python3 tests/cases/base_fault.py $base/views/merger.v"
command = "make check-base"
says = "differs from the release notes"
needs = ["$base/views/merger.v", "$base/views/merger_slow.spef", "$base/views/merger_typ.spef", "$base/views/merger_fast.spef"]

# Faults of the view checks on release 1.3.1's views
[[fault]]
name = "metal_views_lef_pin_moved"
build = "tclsh tests/cases/views_lef_fault.tcl pin $build/views/merger.lef"
command = "make check-views-lef BUILD=$build"
says = "shapes in the abstract"
needs = ["$build/final/merger.def"]

[[fault]]
name = "metal_views_scan_chain_order"
build = "tclsh tests/cases/views_scan_fault.tcl $build/views/merger_scan_chains.txt"
command = "make check-views-scan BUILD=$build"
says = "the order differs"
needs = ["$build/views/merger.v", "$build/views/merger_scan_chains.txt"]

# Faults of the drop-in check on release 1.3.1's views and clock report
[[fault]]
name = "metal_drop_in_pin_moved"
build = "python3 tests/cases/drop_in_fault.py pin 'lnk_data[3]' $build/views/merger.lef"
command = "make drop-in BUILD=$build"
says = "pin lnk_data[3] moved"
needs = ["$build/views/merger.lef", "$build/views/merger_pins.csv", "$build/reports/clock_report_func.txt"]

[[fault]]
name = "metal_drop_in_insertion_shifted"
build = "python3 tests/cases/drop_in_fault.py insertion clk_core slow 120 $build/reports/clock_report_func.txt"
command = "make drop-in BUILD=$build"
says = "against 2.504 ns"
needs = ["$build/views/merger.lef", "$build/views/merger_pins.csv", "$build/reports/clock_report_func.txt"]

# Fault of the spare reach on release 1.3.1's layout
[[fault]]
name = "metal_spare_reach_groups_moved"
build = "python3 tests/cases/spare_reach_fault.py $build/final/merger.def $build/final/merger.def"
command = "make check-spares BUILD=$build"
says = "farther than 150 um from a spare cell"
needs = ["$build/final/merger.def", "build/platform/yield_rules.tcl"]
