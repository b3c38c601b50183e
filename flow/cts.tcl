# Merger clock trees

source flow/settings.tcl
set setup_input $build_dir/3_place.odb
source flow/setup.tcl
source flow/yield.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add one clock buffer
# The buffer drives a new net of its own, which is returned.
proc clock_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Put a root buffer at each clock pin
# The buffer stands in the first row inside the pin, so the clock enters the
# core on the pin's own layer and the trunk starts there.
foreach clock [lmap clock_object [all_clocks] {get_name $clock_object}] {
  set bterm [$block findBTerm $clock]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 10.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 4.0)}]
  insert_buffer -net $clock -buffer_cell $cts_root_buffer -location [list $x $y] \
    -buffer_name ${clock}_root -net_name ${clock}_root
  puts [format "cts: root buffer of %s at (%.1f, %.1f)" $clock $x $y]

  # Keep the root at the pin where the tree builder would move it inward
  # Left free, clk_core's root went 2 mm north of its pin, fed by three
  # buffers of its own, which cost 0.15 ns more than release 1.1's (run a4).
  if {$clock in $cts_fixed_roots} {
    foreach load [[$block findNet $clock] getITerms] {
      [$load getInst] setPlacementStatus FIRM
    }
  }
}

# Centre of a box in microns
proc box_center {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Give each bank a subtree of its own
# The macro and its read capture flops hang on one bank buffer: the flops on
# leaf buffers in runs along the read data pins, the macro on a buffer beside
# its clock pins. They part only below the bank buffer, wherever the tree
# builder taps the bank in, so the read path sees only the skew of that short
# subtree.
set bank_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set bank [string map {. _} [$macro getName]]

  # Find the macro's clock pins and the clock pins of its capture flops
  set clock_pins {}
  set captures {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal] && [yield_pin_role $iterm] eq "register"} {
      lappend clock_pins $iterm
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![[$inst getMaster] isSequential]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [yield_pin_role $pin] eq "register"} {
          lappend captures $pin
        }
      }
    }
  }
  set captures [lsort -unique $captures]
  if {[llength $clock_pins] == 0 || [llength $captures] == 0} {
    error "cts: [$macro getName] has [llength $clock_pins] clock pins and [llength $captures] capture flops"
  }
  set clock_net [[lindex $clock_pins 0] getNet]
  foreach pin [concat $clock_pins $captures] {
    if {[$pin getNet] ne $clock_net} {
      error "cts: [[$pin getInst] getName] is not clocked from [$clock_net getName] as [$macro getName] is"
    }
  }

  # Order the flops along the row that they form at the pins
  set flops {}
  foreach pin $captures {
    lappend flops [list $pin {*}[box_center [[$pin getInst] getBBox]]]
  }
  set span_x [expr {[tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]] - [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]}]
  set span_y [expr {[tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]] - [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]}]
  set flops [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $flops]
  set groups [expr {int(ceil([llength $flops] / double($cts_cluster_size)))}]
  if {$groups + 1 > $cts_cluster_size} {
    error "cts: [$macro getName] has [llength $flops] capture flops, more than one bank buffer can clock"
  }
  set per_group [expr {int(ceil([llength $flops] / double($groups)))}]

  # Put the macro's buffer just outside the macro at its clock pins
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $clock_pins {
    lassign [box_center [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set macro_x [expr {$sum_x / [llength $clock_pins]}]
  set macro_y [expr {$sum_y / [llength $clock_pins]}]
  set box [$macro getBBox]
  if {$macro_y * $dbu - [$box yMin] < [$box yMax] - $macro_y * $dbu} {
    set macro_y [expr {double([$box yMin]) / $dbu - 4.0}]
  } else {
    set macro_y [expr {double([$box yMax]) / $dbu + 4.0}]
  }

  # Place the leaf buffers at their runs and the bank buffer among them
  set leaves {}
  for {set i 0} {$i < $groups} {incr i} {
    set run [lrange $flops [expr {$i * $per_group}] [expr {($i + 1) * $per_group - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $run {lindex $flop 1}]] / [llength $run]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $run {lindex $flop 2}]] / [llength $run]}]
    lappend leaves [list $x $y [lmap flop $run {lindex $flop 0}]]
  }
  set root_x [expr {([tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 0}]] + $macro_x) / ($groups + 1)}]
  set root_y [expr {([tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] + $macro_y) / ($groups + 1)}]
  set bank_net [clock_buffer ${bank}_bank_root $cts_root_buffer $root_x $root_y $clock_net]

  # Move the flops and the macro onto the subtree
  set i 0
  foreach leaf $leaves {
    lassign $leaf x y pins
    set leaf_net [clock_buffer ${bank}_bank_leaf$i $cts_bank_buffer $x $y $bank_net]
    foreach pin $pins {
      $pin disconnect
      $pin connect $leaf_net
    }
    incr i
  }
  set macro_net [clock_buffer ${bank}_bank_macro $cts_bank_buffer $macro_x $macro_y $bank_net]
  foreach pin $clock_pins {
    $pin disconnect
    $pin connect $macro_net
  }
  incr bank_buffers [expr {$groups + 2}]
  puts [format "cts: %-34s %d capture flops on %d leaf buffers, bank buffer at (%.1f, %.1f)" \
    [$macro getName] [llength $flops] $groups $root_x $root_y]
}
puts "cts: $bank_buffers bank buffers"
global_connect
detailed_placement

# Build the trees
# IHP's fanout limit of 8 holds on clock nets too, so clusters take 8 sinks
# at most. Every cluster is driven by a buf_4: in run a4, 127 leaves of
# buf_16 drew 4.4 mW and 1,929 of buf_8 another 8.2 mW, where a buf_4 meets
# the slew of eight flops. No buffer distance is given: a cap of 160 to 200 um strung the
# clk_core trunk into 43 levels and 5 ns of insertion, where the builder's own
# spacing gives about 2 ns.
# Trunk nets get no wider spacing rule. At a crowded buffer input the double
# spacing could not be kept beside a neighbour's Metal4 wire, and the router
# stepped 2.84 um aside on Metal3 to climb (conformance report, run full3).
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
  -sink_clustering_buffer $cts_leaf_buffer -apply_ndr none]
if {[file exists tools/hooks/cts.tcl]} {
  source tools/hooks/cts.tcl
}
clock_tree_synthesis {*}$cts_args
report_cts

# Full name of an instance pin for the timer
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Split nets that clock gates and registers share
# A trunk net that also clocks registers would be routed as a leaf, so its
# registers move behind a buffer of their own.
lassign [yield_trunk_nets] trunks mixed
foreach net $mixed {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [yield_pin_role $iterm] eq "register"} {
      lappend registers [pin_name $iterm]
    }
  }
  insert_buffer -load_pins $registers -buffer_cell $cts_leaf_buffer \
    -buffer_name [$net getName]_leaf -net_name [$net getName]_leaf
}
puts "cts: [llength $mixed] trunk nets split from their registers"

global_connect
detailed_placement

# Mean clock arrival at a clock's register pins at one corner
# Every fourth register is sampled.
proc cts_mean_insertion {clock scene} {
  set total 0.0
  set count 0
  set index 0
  foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    if {[incr index] % 4 != 0} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: $clock has no register with a clock arrival at $scene"
  }
  return [expr {$total / $count}]
}

# Hold each clock's mean insertion at release 1.1's
# The chip balances its own tree to the block's mean insertion, so a clock
# whose tree comes out faster gets buffers at its clock pin until its mean
# at the slow corner lies within half a buffer of release 1.1's at this
# stage. Gating the record slices took about 0.19 ns off clk_link (run a2).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {clock target} $cts_insertion_targets {
  set mean [cts_mean_insertion $clock slow]
  set added 0
  while {$target - $mean > $cts_insertion_step / 2.0} {
    if {$added >= $cts_insertion_buffers} {
      error [format "cts: %s mean insertion %.3f ns is still below %.3f ns after %d buffers" $clock $mean $target $added]
    }
    lassign [box_center [[$block findBTerm $clock] getBBox]] x y
    insert_buffer -net $clock -buffer_cell $cts_root_buffer -location [list $x $y] \
      -buffer_name ${clock}_delay$added -net_name ${clock}_delay$added
    incr added
    detailed_placement
    estimate_parasitics -placement
    set mean [cts_mean_insertion $clock slow]
  }
  puts [format "cts: %s mean insertion at slow %.3f ns against %.3f ns, %d buffers added at the clock pin" \
    $clock $mean $target $added]
}

# Time with the built tree
# Port budgets count from the mean clock arrival, which the constraints read
# only once the tree is built.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
# The hold margin covers the SRAM inputs, whose hold time at the slow corner
# reaches 1 ns.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Save the tree
write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"

# Report timing and the trees
estimate_parasitics -placement
foreach clock {clk_core clk_link clk_ahb} {
  foreach {scene side} {slow max fast min} {
    set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -sort_by_slack \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [get_property [lindex [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -group_path_count 1] 0] slack]
    puts [format "cts: %-8s %-4s %s worst %7.3f ns  total %9.3f ns  %d failing" $clock $scene \
      [expr {$side eq "max" ? "setup" : "hold "}] $worst $total [llength $paths]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source scripts/clock_report.tcl
