# Merger routing

source flow/settings.tcl
set ::clock_tree_built 1
set setup_input $build_dir/4_cts.odb
source flow/setup.tcl
source flow/yield.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Keep the clock trunks on Metal4 and Metal5
yield_clock_trunks
set detailed_route_args [list -output_drc $build_dir/reports/route_drc.rpt -verbose 1]

# Thin out the crowded lower layers
# Metal2 carries the cell pins and Metal3 the west pins; both slow the
# detailed router most when they are filled to their tracks.
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally
# The route must end without overflow: global_route stops with an error where
# congestion is left.
set global_route_args [list -congestion_report_file $build_dir/reports/congestion.rpt -verbose]
if {[file exists tools/hooks/route.tcl]} {
  source tools/hooks/route.tcl
}
global_route {*}$global_route_args

# Repair timing on the global routes
# Wires between the units run longer than placement estimated them, which
# leaves long nets on small drivers. Slew, setup and hold are repaired once
# more on the routes, and the routes then follow the cells that changed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $route_antenna_cell -ratio_margin $route_antenna_margin
detailed_placement
check_antennas

# Report timing on the global routes
estimate_parasitics -global_routing
foreach clock {clk_core clk_link clk_ahb} {
  foreach {scene side} {slow max fast min} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -group_path_count 1] 0] slack]
    puts [format "route: global %-8s %-4s %s worst %7.3f ns" $clock $scene [expr {$side eq "max" ? "setup" : "hold "}] $worst]
  }
}
report_tns
report_wns

# Fill the rows
# Decap cells break Metal1 spacing next to some cells, so the rows get plain
# fill alone, before detailed routing.
filler_placement $route_fill_cells
global_connect
check_placement

# Route in detail
set start [clock seconds]
detailed_route {*}$detailed_route_args
puts "route: detailed routing took [expr {[clock seconds] - $start}] s on $threads threads"

# Route again the trunks that stepped off Metal4 and Metal5
if {[yield_mend_trunks $build_dir/reports/route_drc.rpt] > 0} {
  error "route: clock trunks left off [join $yield_trunk_layers -]"
}

# Count the router's violations
set markers 0
set drc_report [open $build_dir/reports/route_drc.rpt r]
while {[gets $drc_report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc_report
set count_file [open $build_dir/reports/route_drc.txt w]
puts $count_file "router violations: $markers"
close $count_file
puts "route: $markers router violations"

# Save the routed design
write_db $build_dir/5_route.odb
puts "route: wrote $build_dir/5_route.odb"
