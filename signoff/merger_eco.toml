# Release 1.1: the hold drain, as a functional ECO on release 1.0's layout
include = ["signoff/merger.limits.toml", "signoff/power.toml", "signoff/merger_block.toml"]
name = "merger-eco"
design = "build/merger_eco/src/design.json"

[vars]
build = "build/merger_eco"

# The golden netlist is release 1.0's synthesized netlist with the changed
# cones of the ECO's synthesis put in (make eco-golden), and make eco-checks
# proves it equal to release 1.1's RTL.
[files]
synth = "$build/golden/merger.v"
def = "$build/final/merger.def"
gds = "$build/final/merger.gds"

# Release 1.0's layout stays in place: the ECO only adds the patch's cells and
# their buffers, removes the logic that no register reads any more, and
# routes the nets that these touch.
[frozen]
start = "build/merger/final/merger.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_aligner.draining$_DFF_PP0_", "_134418_", "_135073_", "_135074_", "_135501_", "_147472_", "_148769_",
          "_156510_", "_160285_", "_163228_"]
reason = "the ECO adds the drain register on a clock leaf of release 1.0, and removes nine gates of release 1.0 that computed only the read data's bit 1, whose register now reads a new cone (build/merger_eco/eco/changed_cells.txt); it resizes no cell, and the cells that it adds, named eco_*, change no cell of release 1.0"

# The ECO's own targets: the patch stays small, and release 1.0's cells stay
# as they are
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off views of release 1.1, as make eco-views writes them into
# $build/views and make eco-views-copy commits them
[[rebuilt]]
committed = "views/release_1_1/merger.lef"
built = "$build/views/merger.lef"

[[rebuilt]]
committed = "views/release_1_1/merger_*.lib"
built = "$build/views/merger_*.lib"

[[rebuilt]]
committed = "views/release_1_1/merger_*.sdc"
built = "$build/views/merger_*.sdc"

[[rebuilt]]
committed = "views/release_1_1/merger_pins.csv"
built = "$build/views/merger_pins.csv"

[[rebuilt]]
committed = "views/release_1_1/merger_scan_chains.txt"
built = "$build/views/merger_scan_chains.txt"

[[rebuilt]]
committed = "views/release_1_1/merger_conformance.txt"
built = "$build/views/merger_conformance.txt"
