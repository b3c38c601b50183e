# Merger routed-design repair

source flow/settings.tcl
set ::clock_tree_built 1
set setup_input $build_dir/5_route.odb
source flow/setup.tcl
source flow/yield.tcl
source flow/clock_tree.tcl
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

# Drop the wires of a cell's nets, which are then routed again
proc eco_unwire {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] + [$iterm isOutputSignal] > 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Size the clock trees for power on the routed wires
# The tree builder gives most clock gates a buf_16 that drives three to eight
# tree buffers nearby. In run b6 these 644 buffers drew 2.9 mW on the
# traffic window, 1.75 mW of it their own internal power; at buf_8 the
# gated registers come no later (run b10), at buf_4 up to 90 ps later and
# clk_core failed setup (run b11). Each such buffer goes to
# eco_gate_driver_buffer.
set gate_driver_master [[ord::get_db] findMaster $eco_gate_driver_buffer]
set gate_drivers 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$gclk getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [[$load getMaster] getName] ni $eco_gate_driver_from} {
      continue
    }
    set tree_loads 1
    foreach sink [[[$load findITerm X] getNet] getITerms] {
      if {[$sink isInputSignal] && [yield_pin_role $sink] ne "tree"} {
        set tree_loads 0
      }
    }
    if {$tree_loads} {
      $load swapMaster $gate_driver_master
      eco_unwire $load
      incr gate_drivers
    }
  }
}
puts "eco: $gate_drivers buffers behind clock gates at $eco_gate_driver_buffer"

# The tree stage restores cluster buffers to their own size where a clock's
# mean insertion is above its figure with estimated wires: 670 clk_link
# cluster buffers in run b6, for 12 ps. On the routed wires every cluster
# buffer of the trimmed clocks goes back to the leaf size, and the pin
# buffers below trim the means.
set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
set_propagated_clock [all_clocks]
foreach clock $eco_trimmed_clocks {
  lassign [cts_cluster_buffers $clock] gated free
  foreach inst [concat $gated $free] {
    $inst swapMaster $leaf_master
    eco_unwire $inst
  }
  puts "eco: [llength [concat $gated $free]] $clock cluster buffers back at $cts_leaf_buffer"
}

# Leaf buffers of a clock behind its clock gates, ordered along x
# These drive only register clock pins of the clock, at the leaf size.
proc eco_gated_leaves {clock} {
  global block cts_leaf_buffer
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cts_leaf_buffer} {
      continue
    }
    set registers {}
    set others 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isBlock] && [yield_pin_role $iterm] eq "register"} {
        lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        incr others
      }
    }
    if {[llength $registers] == 0 || $others > 0 || ![cts_behind_gate $inst]} {
      continue
    }
    if {$clock in [lmap object [get_property [get_pins [lindex $registers 0]] clocks] {get_name $object}]} {
      lappend leaves [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $leaves] {lindex $entry 1}]
}
set restore_master [[ord::get_db] findMaster [lindex $cts_buffers 1]]

# Trim each clock's mean insertion by the size of its pin buffers
# The tree stage aims each mean with estimated wires, and the routed mean
# can end near the 50 ps that the chip allows from release 1.1's routed mean
# (eco_insertion_reference): clk_core was 51 ps early at slow in run b10.
# All pin buffers of a clock take the size of cts_buffers whose means at slow
# and fast lie nearest to release 1.1's, by the larger of the two differences.
set references [dict create]
set reference_file [open $eco_insertion_reference r]
while {[gets $reference_file line] >= 0} {
  if {[regexp {^clock_report: func\s+(\S+)\s+(\S+)\s.*\(mean ([-0-9.]+)\)} $line -> corner clock mean]} {
    dict set references $clock $corner $mean
  }
}
close $reference_file
foreach clock $eco_trimmed_clocks {
  if {![dict exists $references $clock slow] || ![dict exists $references $clock fast]} {
    error "eco: $eco_insertion_reference gives no mean insertion of $clock at slow and fast"
  }
  set pin_buffers {}
  foreach inst [$block getInsts] {
    if {[string match ${clock}_delay* [$inst getName]]} {
      lappend pin_buffers $inst
    }
  }
  if {[llength $pin_buffers] == 0} {
    puts "eco: $clock has no pin buffer to trim"
    continue
  }
  set original [[lindex $pin_buffers 0] getMaster]
  set best ""
  set best_error 1e9
  foreach name $cts_buffers {
    set master [[ord::get_db] findMaster $name]
    foreach inst $pin_buffers {
      $inst swapMaster $master
    }
    set slow [cts_mean_insertion $clock slow]
    set fast [cts_mean_insertion $clock fast]
    set error [expr {max(abs($slow - [dict get $references $clock slow]), abs($fast - [dict get $references $clock fast]))}]
    puts [format "eco: %s with %d pin buffers at %s: mean insertion %.3f ns at slow, %.3f ns at fast, at most %.0f ps from release 1.1's" \
      $clock [llength $pin_buffers] $name $slow $fast [expr {$error * 1000}]]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  foreach inst $pin_buffers {
    $inst swapMaster $best
    if {$best ne $original} {
      eco_unwire $inst
    }
  }
  puts "eco: $clock pin buffers at [$best getName]"
}

# Speed up a clock still late at slow by its gated leaf buffers
# The pin buffers only slow a clock down, and their size moves the slow mean
# in steps larger than the limit: in run p1, clk_link read 56 ps above
# release 1.1's at slow with its one pin buffer at buf_4 and 76 ps below
# with buf_8. Leaf buffers behind clock gates, which toggle least, then go
# one size up in steps spread over the die, while that brings both means
# nearer to release 1.1's.
foreach clock $eco_trimmed_clocks {
  set slow [cts_mean_insertion $clock slow]
  set fast [cts_mean_insertion $clock fast]
  set error [expr {max(abs($slow - [dict get $references $clock slow]), abs($fast - [dict get $references $clock fast]))}]
  if {$error <= $eco_insertion_tolerance || $slow < [dict get $references $clock slow]} {
    continue
  }
  set leaves [eco_gated_leaves $clock]
  set restored 0
  for {set step 0} {$step < $cts_insertion_steps && $error > $eco_insertion_tolerance} {incr step} {
    set changed {}
    for {set index $step} {$index < [llength $leaves]} {incr index $cts_insertion_steps} {
      lappend changed [lindex $leaves $index]
    }
    foreach inst $changed {
      $inst swapMaster $restore_master
    }
    set slow [cts_mean_insertion $clock slow]
    set fast [cts_mean_insertion $clock fast]
    set next [expr {max(abs($slow - [dict get $references $clock slow]), abs($fast - [dict get $references $clock fast]))}]
    if {$next >= $error} {
      foreach inst $changed {
        $inst swapMaster $leaf_master
      }
      break
    }
    set error $next
    foreach inst $changed {
      eco_unwire $inst
    }
    incr restored [llength $changed]
  }
  set slow [cts_mean_insertion $clock slow]
  set fast [cts_mean_insertion $clock fast]
  puts [format "eco: %s with %d of %d gated leaf buffers at %s: mean insertion %.3f ns at slow, %.3f ns at fast, at most %.0f ps from release 1.1's" \
    $clock $restored [llength $leaves] [$restore_master getName] $slow $fast [expr {$error * 1000}]]
}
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

# Find the clock buffers that leave a register's clock pin over eco_clock_slew
# at slow, where a larger size of cts_buffers is left. A register that the
# repairs moved far from its leaf buffer, such as a bank register moved along
# its late path into the next street (run t1), hangs on a long leaf net.
proc eco_slow_clock_drivers {} {
  global eco_clock_slew cts_buffers
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $eco_clock_slew} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || $driver in $drivers} {
      continue
    }
    set index [lsearch -exact $cts_buffers [[$driver getMaster] getName]]
    if {$index >= 0 && $index < [llength $cts_buffers] - 1} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Fill the rows again, route in detail and mend what the route leaves
# The detailed route can lay a changed net longer than the global route that
# the repair timed (run t1: a buf_2 in street 0 whose net left by the street's
# mouth, 2.58 ns of slew against 2.51 ns at slow). The routed wires are
# extracted again, and while a pin is over its slew or load limit the repair
# runs once more, each clock buffer that leaves a register over eco_clock_slew
# goes one size up, and the changed nets are routed again, for at most
# eco_mend_passes passes.
set pass 0
while 1 {
  filler_placement $route_fill_cells
  global_connect
  set start [clock seconds]
  detailed_route {*}$detailed_route_args
  puts "eco: detailed routing took [expr {[clock seconds] - $start}] s on $threads threads"

  # Route again the trunks that stepped off Metal4 and Metal5
  if {[yield_mend_trunks $build_dir/reports/eco_drc.rpt] > 0} {
    error "eco: clock trunks left off [join $yield_trunk_layers -]"
  }

  # Count the pins over their limits on the extracted wires
  incr pass
  rc_extract $build_dir/reports/eco_routed.spef
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set slow_clocks [eco_slow_clock_drivers]
  puts "eco: pass $pass, $misses pins over their slew or load limit, [llength $slow_clocks] clock buffers with a register over $eco_clock_slew ns of slew"
  if {$misses + [llength $slow_clocks] == 0 || $pass >= $eco_mend_passes} {
    break
  }
  remove_fillers
  global_route -start_incremental
  foreach inst $slow_clocks {
    set larger [lindex $cts_buffers [expr {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    eco_unwire $inst
    puts "eco: [$inst getName] up to $larger"
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  detailed_placement
  global_route -end_incremental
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
