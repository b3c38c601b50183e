# Stage slack

# Load the stage's database with the flow's setup
source flow/settings.tcl
set setup_input $::env(LAYOUT_DB)
source flow/setup.tcl

# Time the clocks as built
# Behind a clock tree the constraints are read again with the tree marked
# built, so that port budgets count from the mean arrival at the registers.
set built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {$built} {
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  # Extract the routed wires, since an estimate on a routed design reads the
  # detours of detailed routing as if they were global routes.
  rc_extract $::env(SLACK_REPORT).spef
} else {
  estimate_parasitics -placement
}

# Write the worst setup slack at the slow corner and hold at the fast one
set report [open $::env(SLACK_REPORT) w]
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts $report [format "setup slow %.3f" $setup]
puts $report [format "hold fast %.3f" $hold]
close $report
puts [format "stage_slack: %s setup %.3f ns at slow, hold %.3f ns at fast" $::env(LAYOUT_DB) $setup $hold]
