# Clock report with one corner's parasitics

# Time a routed database with its extracted parasitics read for the slow
# corner alone. LAYOUT_DB is the routed database. The clock report, sourced
# on it, must find every bank's clock net without wire parasitics at the
# fast corner.
source flow/settings.tcl
set ::clock_tree_built 1
set setup_input $::env(LAYOUT_DB)
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Extract and read the slow corner only
file mkdir $build_dir/reports
set spef $build_dir/reports/one_corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
puts "fault: parasitics read for the slow corner alone"

source scripts/clock_report.tcl
