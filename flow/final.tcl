# Merger final database

source flow/settings.tcl
set ::clock_tree_built 1
set setup_input $build_dir/5_eco.odb
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build_dir/final $build_dir/reports

# Check the placement and the wiring
check_placement -verbose
check_antennas -report_file $build_dir/reports/antenna.rpt
if {[file exists tools/hooks/final.tcl]} {
  source tools/hooks/final.tcl
}

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "final: net [$net getName] has no wires"
    }
  }
}
if {$unrouted > 0} {
  error "final: $unrouted nets have no wires"
}

# Save the database, the DEF and the netlist
write_db $build_dir/6_final.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
puts "final: wrote $build_dir/6_final.odb, final/$design.def and final/$design.v"

# Report timing on the extracted wires
rc_extract $build_dir/final/$design.spef
foreach clock {clk_core clk_link clk_ahb} {
  foreach {scene side} {slow max fast min} {
    set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -sort_by_slack \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [get_property [lindex [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -group_path_count 1] 0] slack]
    puts [format "final: %-8s %-4s %s worst %7.3f ns  total %9.3f ns  %d failing" $clock $scene \
      [expr {$side eq "max" ? "setup" : "hold "}] $worst $total [llength $paths]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source scripts/clock_report.tcl
