include = ["signoff/merger.limits.toml", "signoff/power.toml", "signoff/merger_block.toml"]
# The release's testbench and model: the locked ones with eco/bench.patch
# applied, beside the RTL (make release-src)
design = "build/merger/src/design.json"

[vars]
build = "build/merger"

[files]
synth = "$build/synth/merger.v"
def = "$build/final/merger.def"
gds = "$build/final/merger.gds"

# Power window: the traffic interval of the workload run (+test=workload),
# from its own log on release 1.1's final netlist (run close4). The log
# prints "traffic on all 36 links" at 11987.5 ns, where the bench starts the
# first crossing (its first words reach the links six link cycles later), and
# "after the workload" at 21807.5 ns, once traffic has stopped and the
# pipeline and readout have drained. Before and after, the run writes
# constants and reads status with no crossing in flight (design review P2).
[power]
from_ns = 11987.5
to_ns = 21807.5

# Release 1.2's power goal: at least 12% below release 1.1's routed layout
# on the same window, 305.29 mW in sign-off run base_window (the power check
# of signoff/merger_eco.toml at commit 4d1bdda on run close4's build,
# runs/power_baseline.rst). The whole run is measured beside it by
# signoff/merger_whole_run.toml (release 1.1: 194.2 mW, run close4).
[[goal]]
figure = "power_mw"
max = 268.65

# Hand-off views, as make views writes them into $build/views and
# make views-copy commits them
[[rebuilt]]
committed = "views/merger.lef"
built = "$build/views/merger.lef"

[[rebuilt]]
committed = "views/merger_*.lib"
built = "$build/views/merger_*.lib"

[[rebuilt]]
committed = "views/merger_*.sdc"
built = "$build/views/merger_*.sdc"

[[rebuilt]]
committed = "views/merger_pins.csv"
built = "$build/views/merger_pins.csv"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "$build/views/pin_order.rst"

[[rebuilt]]
committed = "views/merger_scan_chains.txt"
built = "$build/views/merger_scan_chains.txt"

[[rebuilt]]
committed = "views/merger_conformance.txt"
built = "$build/views/merger_conformance.txt"

# Faults of the view checks, each planted in a built view
[[fault]]
name = "views_lef_reserved_track_blocked"
build = "tclsh tests/cases/views_lef_fault.tcl track $build/views/merger.lef"
command = "make check-views-lef BUILD=$build"
says = "reserved spans blocked"
needs = ["$build/final/merger.def"]

[[fault]]
name = "views_lef_used_track_open"
build = "tclsh tests/cases/views_lef_fault.tcl used $build/views/merger.lef"
command = "make check-views-lef BUILD=$build"
says = "off every reserved band"
needs = ["$build/final/merger.def"]

[[fault]]
name = "views_lef_pin_moved"
build = "tclsh tests/cases/views_lef_fault.tcl pin $build/views/merger.lef"
command = "make check-views-lef BUILD=$build"
says = "shapes in the abstract"
needs = ["$build/final/merger.def"]

[[fault]]
name = "views_liberty_setup_shifted"
build = "tclsh tests/cases/views_liberty_fault.tcl $build/views/merger_slow.lib"
command = "make check-views-liberty BUILD=$build VIEW_CORNERS=slow"
says = "differences at the slow corner"
needs = ["$build/6_final.odb", "$build/views/merger_slow.lib", "$build/views/merger_slow.spef", "build/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[fault]]
name = "views_scan_chain_order"
build = "tclsh tests/cases/views_scan_fault.tcl $build/views/merger_scan_chains.txt"
command = "make check-views-scan BUILD=$build"
says = "the order differs"
needs = ["$build/views/merger.v", "$build/views/merger_scan_chains.txt"]

[[fault]]
name = "views_spef_net_missing"
build = "tclsh tests/cases/views_spef_fault.tcl $build/views/merger_slow.spef"
command = "make check-views-spef BUILD=$build VIEW_CORNERS=slow"
says = "have no parasitics"
needs = ["$build/views/merger.v", "$build/views/merger_slow.spef"]

# Faults of the drop-in check against release 1.1, one planted in the built
# abstract and one in the built clock report. The insertion is raised by over
# twice the limit, so that it fails wherever the clean build is within it,
# and the message names release 1.1's clk_core slow mean of 2.504 ns.
[[fault]]
name = "drop_in_pin_moved"
build = "python3 tests/cases/drop_in_fault.py pin 'lnk_data[3]' $build/views/merger.lef"
command = "make drop-in BUILD=$build"
says = "pin lnk_data[3] moved"
needs = ["$build/views/merger.lef", "$build/views/merger_pins.csv", "$build/reports/clock_report_func.txt"]

[[fault]]
name = "drop_in_insertion_shifted"
build = "python3 tests/cases/drop_in_fault.py insertion clk_core slow 120 $build/reports/clock_report_func.txt"
command = "make drop-in BUILD=$build"
says = "against 2.504 ns"
needs = ["$build/views/merger.lef", "$build/views/merger_pins.csv", "$build/reports/clock_report_func.txt"]

# Fault of the spare cells' reach: five spare groups round g_spare_core[3]
# are moved into a corner of the final DEF, so that cells round them lose
# their spare cells and flops within reach.
[[fault]]
name = "spare_reach_groups_moved"
build = "python3 tests/cases/spare_reach_fault.py $build/final/merger.def $build/final/merger.def"
command = "make check-spares BUILD=$build"
says = "farther than 150 um from a spare cell"
needs = ["$build/final/merger.def", "build/platform/yield_rules.tcl"]
