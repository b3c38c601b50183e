# Merger routed-design repair

source flow/settings.tcl
set ::clock_tree_built 1
set setup_input $build_dir/5_route.odb
source flow/setup.tcl
source flow/yield.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Time the routed wires as extracted
# Estimates on the global routes read some long nets lighter than extraction
# does, so the last slew and load misses are repaired here, on the routes.
set_propagated_clock [all_clocks]
rc_extract $build_dir/reports/eco_routed.spef
report_check_types -max_slew -max_capacitance -violators

# Keep the clock trunks on Metal4 and Metal5
# A trunk net that a repair touches is routed again here, under the same
# layer range as in the routing stage.
yield_clock_trunks
set detailed_route_args [list -output_drc $build_dir/reports/eco_drc.rpt -verbose 1]
set global_route_args {}
if {[file exists tools/hooks/route.tcl]} {
  source tools/hooks/route.tcl
}

# Repair slew, load, setup and hold, and route the changed nets again
# Setup is repaired here on the extracted wires because the estimates on the
# global routes read some long nets far heavier or lighter than they route.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin

# Downsize cells off the critical paths
# Cells on paths with more setup slack than eco_power_margin at the slow
# corner give it up for power, so that every path keeps that margin on the
# extracted wires.
repair_timing -recover_power 100 -setup_margin $eco_power_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# Fill the rows again and route in detail
filler_placement $route_fill_cells
global_connect
set start [clock seconds]
detailed_route {*}$detailed_route_args
puts "eco: detailed routing took [expr {[clock seconds] - $start}] s on $threads threads"

# Route again the trunks that stepped off Metal4 and Metal5
if {[yield_mend_trunks $build_dir/reports/eco_drc.rpt] > 0} {
  error "eco: clock trunks left off [join $yield_trunk_layers -]"
}

# Count the router's violations
set markers 0
set drc_report [open $build_dir/reports/eco_drc.rpt r]
while {[gets $drc_report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc_report
set count_file [open $build_dir/reports/route_drc.txt w]
puts $count_file "router violations: $markers"
close $count_file
puts "eco: $markers router violations"

# Save the repaired design
write_db $build_dir/5_eco.odb
puts "eco: wrote $build_dir/5_eco.odb"
