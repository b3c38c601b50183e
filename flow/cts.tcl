# Merger clock trees

source flow/settings.tcl
set setup_input $build_dir/3_place.odb
source flow/setup.tcl
source flow/yield.tcl
source flow/clock_tree.tcl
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
}

# Centre of a box in microns
proc box_center {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Give each bank street a subtree of its own
# A street is the channel between two rows of bank macros, open only at its
# west and east ends. Left to the tree builder, one buffer clocked registers
# of two streets, and its net ran 2 to 3 mm round a macro on the trunk
# layers, which put the latest registers 0.7 ns behind the others (runs a5
# and a6). Every register and clock gate on the core root net in a street,
# and the clock pins of its macros, therefore hang on one street buffer at
# the street's west end: the flops on leaf buffers in runs along the street,
# each macro on a buffer beside its clock pins, and these under middle
# buffers of up to eight. The read path of every bank sees only the skew of
# that subtree.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $sram_boxes] == 0} {
  error "cts: no bank macros"
}

# Find the streets between rows of macros
set rows [lsort -unique -integer -index 0 [lmap entry $sram_boxes {list [lindex $entry 2] [lindex $entry 4]}]]
set streets_x0 [tcl::mathfunc::min {*}[lmap entry $sram_boxes {lindex $entry 1}]]
set streets_x1 [tcl::mathfunc::max {*}[lmap entry $sram_boxes {lindex $entry 3}]]
set streets {}
for {set i 1} {$i < [llength $rows]} {incr i} {
  set bottom [lindex $rows [expr {$i - 1}] 1]
  set top [lindex $rows $i 0]
  if {$top - $bottom > $cts_street_min_height * $dbu} {
    lappend streets [list $bottom $top]
  }
}

# Group nodes along x into parents of at most cts_cluster_size
# A node is a list of x and y in microns followed by its own fields; each
# parent stands at the centre of its group.
proc street_groups {nodes} {
  global cts_cluster_size
  set nodes [lsort -real -index 0 $nodes]
  set groups [expr {int(ceil([llength $nodes] / double($cts_cluster_size)))}]
  set per_group [expr {int(ceil([llength $nodes] / double($groups)))}]
  set parents {}
  for {set i 0} {$i * $per_group < [llength $nodes]} {incr i} {
    set group [lrange $nodes [expr {$i * $per_group}] [expr {($i + 1) * $per_group - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
    lappend parents [list $x $y $group]
  }
  return $parents
}

# Create a node's buffer on an input net, and the middle level's children
# A node is x, y, buffer name, master, the net that the buffer drives and
# the child nodes of a middle buffer.
proc street_create {node input} {
  global block dbu
  lassign $node x y name master net children
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set count 1
  foreach child $children {
    incr count [street_create $child $net]
  }
  return $count
}

# New clock net of a street buffer
proc street_net {name} {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

set bank_buffers 0
set street_index 0
foreach street $streets {
  lassign $street bottom top
  set name street$street_index

  # Find the macros that face the street and their clock net
  set macro_pins {}
  foreach entry $sram_boxes {
    lassign $entry macro x0 y0 x1 y1
    if {abs($y1 - $bottom) >= $dbu && abs($y0 - $top) >= $dbu} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [yield_pin_role $iterm] eq "register"} {
        lappend macro_pins [list $macro $iterm]
      }
    }
  }
  if {[llength $macro_pins] == 0} {
    error "cts: street $street_index has no macro clock pins"
  }
  set clock_net [[lindex $macro_pins 0 1] getNet]

  # Find the register and gate clock pins on that net in the street
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
      continue
    }
    lassign [box_center [$inst getBBox]] x y
    if {$x * $dbu >= $streets_x0 && $x * $dbu <= $streets_x1 && $y * $dbu > $bottom && $y * $dbu < $top} {
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] == 0} {
    error "cts: street $street_index has no clock sinks"
  }

  # Put the sinks on leaf buffers in runs along the street
  set nodes {}
  set index 0
  foreach parent [street_groups $sinks] {
    lassign $parent x y group
    set net [street_net ${name}_leaf$index]
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    lappend nodes [list $x $y ${name}_leaf$index $cts_leaf_buffer $net {}]
    incr index
  }

  # Put each macro on a buffer in the street beside its clock pins
  foreach macro [lsort -unique [lmap pin $macro_pins {lindex $pin 0}]] {
    set pins [lmap pin $macro_pins {expr {[lindex $pin 0] eq $macro ? [lindex $pin 1] : [continue]}}]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [box_center [$iterm getBBox]] 0}]] / [llength $pins]}]
    set y [expr {[[$macro getBBox] yMin] == $top ? $top / double($dbu) - 4.0 : $bottom / double($dbu) + 4.0}]
    set macro_name [string map {. _} [$macro getName]]_bank_macro
    set net [street_net $macro_name]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lappend nodes [list $x $y $macro_name $cts_bank_buffer $net {}]
  }

  # Group the nodes under middle buffers until the street buffer can drive them
  set level 0
  while {[llength $nodes] > $cts_cluster_size} {
    set next {}
    set index 0
    foreach parent [street_groups $nodes] {
      lassign $parent x y group
      set mid_name ${name}_mid${level}_$index
      lappend next [list $x $y $mid_name $cts_bank_buffer [street_net $mid_name] $group]
      incr index
    }
    set nodes $next
    incr level
  }

  # Hang the subtree on a street buffer at the street's west end
  set root_x [expr {$streets_x0 / double($dbu) - $cts_street_entry}]
  set root_y [expr {($bottom + $top) / 2.0 / $dbu}]
  set root_net [clock_buffer ${name}_root $cts_root_buffer $root_x $root_y $clock_net]
  incr bank_buffers
  foreach node $nodes {
    incr bank_buffers [street_create $node $root_net]
  }
  puts [format "cts: street %d (%.1f to %.1f um): %d sinks, %d macros, %d levels, street buffer at (%.1f, %.1f)" \
    $street_index [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] [llength $sinks] \
    [llength [lsort -unique [lmap pin $macro_pins {lindex $pin 0}]]] [expr {$level + 2}] $root_x $root_y]
  incr street_index
}
puts "cts: $bank_buffers bank buffers"
global_connect
detailed_placement

# Clock port behind a net through buffers, and the buffers between
proc cts_clock_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $depth]
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Take the spare clock gates off the clock nets
# The tree builder strung the spare clk_core gates of the channel onto one
# branch with the selectors' gates in the west half, and the long wire put
# clk_core's latest registers 0.69 ns behind its earliest at the final
# stage. The spare gates of cts_spare_gate_clocks outside the streets are
# therefore left out of the trees and joined to the nearest trunk net of
# their clock afterwards. The link band's spare gates stay in, because they
# lie among the link registers, and joined afterwards they found trunk nets
# with room only up to 680 um away.
set spare_gates {}
foreach inst [$block getInsts] {
  if {![regexp $spare_group_pattern [$inst getName]] || [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [cts_clock_of $net] clock depth
  if {$clock in $cts_spare_gate_clocks && $depth <= 1} {
    lappend spare_gates [list $inst $clock]
    $pin disconnect
  }
}
puts "cts: [llength $spare_gates] spare clock gates held out of the trees"

# Build the trees
# IHP's fanout limit of 8 holds on clock nets too, so clusters take 8 sinks
# at most. The tree gets no buf_2: in run a7 two of them in a row put
# clk_link's mean 0.12 ns above release 1.1's. No buffer distance is given: a cap of 160 to 200 um strung the
# clk_core trunk into 43 levels and 5 ns of insertion, where the builder's own
# spacing gives about 2 ns.
# Trunk nets get no wider spacing rule. At a crowded buffer input the double
# spacing could not be kept beside a neighbour's Metal4 wire, and the router
# stepped 2.84 um aside on Metal3 to climb (conformance report, run full3).
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
  -apply_ndr none]
if {[file exists tools/hooks/cts.tcl]} {
  source tools/hooks/cts.tcl
}
# Keep the street subtrees as built
# The tree builder copies buffers that it finds on a clock net and splits
# their loads among the copies. In run close19 it made 442 copies of street
# leaves and middle buffers, most driving one to three registers, against
# 272 in release 1.4, and the ungated clk_core tree drew the most of the
# 3.2 mW that the clock trees rose by. Held, the street buffers get no copies;
# they are freed again for the sizing and repairs below.
set street_cells [get_cells street*]
set_dont_touch $street_cells
clock_tree_synthesis {*}$cts_args
unset_dont_touch $street_cells
report_cts

# Join each spare clock gate to the nearest last trunk net of its clock
# A last trunk net drives the buffers of register leaves and clocks no
# register itself, so the spare flops behind the gate see about the
# insertion of the registers round them. Only nets with room under the
# fanout limit are taken.
lassign [yield_trunk_nets] trunks mixed
set last_trunks {}
set trunk_loads [dict create]
foreach net $trunks {
  if {$net in $mixed} {
    continue
  }
  set loads {}
  set feeds_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    lappend loads [box_center [$load getBBox]]
    set output [$load findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach sink [[$output getNet] getITerms] {
        if {[$sink isInputSignal] && [yield_pin_role $sink] eq "register"} {
          set feeds_leaf 1
        }
      }
    }
  }
  if {$feeds_leaf} {
    lappend last_trunks [list $net [lindex [cts_clock_of $net] 0] $loads]
    dict set trunk_loads $net [llength $loads]
  }
}
foreach entry $spare_gates {
  lassign $entry inst clock
  lassign [box_center [$inst getBBox]] x y
  set nearest ""
  set nearest_distance 1e9
  foreach trunk $last_trunks {
    lassign $trunk net trunk_clock loads
    if {$trunk_clock ne $clock || [dict get $trunk_loads $net] >= $cts_cluster_size} {
      continue
    }
    foreach point $loads {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $net
      }
    }
  }
  if {$nearest eq ""} {
    error "cts: no trunk net of $clock for [$inst getName]"
  }
  [$inst findITerm CLK] connect $nearest
  dict incr trunk_loads $nearest
  puts [format "cts: %s on %s, %.1f um away" [$inst getName] [$nearest getName] $nearest_distance]
}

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

# Put a delay buffer at a clock pin
# Returns the buffer's instance name, which the tool makes from the given name
# and a number.
proc cts_pin_buffer {clock index} {
  global block cts_root_buffer
  set before [lmap inst [$block getInsts] {$inst getName}]
  lassign [box_center [[$block findBTerm $clock] getBBox]] x y
  insert_buffer -net $clock -buffer_cell $cts_root_buffer -location [list $x $y] \
    -buffer_name ${clock}_delay$index -net_name ${clock}_delay$index
  set made {}
  foreach inst [$block getInsts] {
    if {[string match ${clock}_delay$index* [$inst getName]] && [$inst getName] ni $before} {
      lappend made [$inst getName]
    }
  }
  if {[llength $made] != 1} {
    error "cts: the pin buffer ${clock}_delay$index made [llength $made] instances"
  }
  return [lindex $made 0]
}

# Resize the cluster buffers and hold each clock's mean insertion at release 1.1's
# Every cluster buffer goes down to buf_4 for power: in run a10 the builder
# left 879 buf_8 and buf_16 on clk_core's clusters, and the window drew
# 2.7 mW more than in run a9, where it had left 260. The chip balances its
# own tree to the block's mean insertion, so a clock that is then faster
# than release 1.1's mean at the slow corner after this stage gets buffers
# at its clock pin, and one that is slower gets some of its cluster buffers
# back at their own size: first those behind clock gates, which toggle
# least, then the others, in steps spread over the die.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
foreach {clock target} $cts_insertion_targets {
  lassign [cts_cluster_buffers $clock] gated free
  set clusters [concat $gated $free]
  set masters [lmap inst $clusters {$inst getMaster}]
  foreach inst $clusters {
    $inst swapMaster $leaf_master
  }
  detailed_placement
  estimate_parasitics -placement
  set mean [cts_mean_insertion $clock slow]
  set added 0
  set pin_buffers {}
  while {$target - $mean > $cts_insertion_tolerance} {
    if {$added >= $cts_insertion_buffers} {
      error [format "cts: %s mean insertion %.3f ns is still below %.3f ns" $clock $mean $target]
    }
    lappend pin_buffers [cts_pin_buffer $clock $added]
    incr added
    detailed_placement
    estimate_parasitics -placement
    set mean [cts_mean_insertion $clock slow]
    puts [format "cts: %s mean insertion at slow %.3f ns with %d pin buffers" $clock $mean $added]
  }
  set step 0
  set restored 0
  while {$mean - $target > $cts_insertion_tolerance && $step < 2 * $cts_insertion_steps} {
    set part [expr {$step < $cts_insertion_steps ? 0 : [llength $gated]}]
    set end [expr {$step < $cts_insertion_steps ? [llength $gated] : [llength $clusters]}]
    for {set index [expr {$part + $step % $cts_insertion_steps}]} {$index < $end} {incr index $cts_insertion_steps} {
      [lindex $clusters $index] swapMaster [lindex $masters $index]
      incr restored
    }
    incr step
    detailed_placement
    estimate_parasitics -placement
    set mean [cts_mean_insertion $clock slow]
  }

  # Take the last pin buffer out where it overshoots by more than it falls short
  # The step of one pin buffer can be larger than the whole range of the
  # cluster sizes (run b2: four pin buffers and every cluster buffer restored
  # left clk_core 62 ps above its target). The other side of that step is
  # one pin buffer less with every cluster buffer at buf_4, and the nearer of
  # the two is kept.
  if {$mean - $target > $cts_insertion_tolerance && $added > 0} {
    set above $mean
    incr added -1
    set count [llength [$block getInsts]]
    remove_buffers [lindex $pin_buffers end]
    if {[$block findInst [lindex $pin_buffers end]] ne "NULL" || [llength [$block getInsts]] != $count - 1} {
      error "cts: removing the pin buffer [lindex $pin_buffers end] did not remove exactly that buffer"
    }
    set pin_buffers [lrange $pin_buffers 0 end-1]
    foreach inst $clusters {
      $inst swapMaster $leaf_master
    }
    detailed_placement
    estimate_parasitics -placement
    set below [cts_mean_insertion $clock slow]
    puts [format "cts: %s mean insertion at slow %.3f ns with %d pin buffers and every cluster buffer restored, %.3f ns with one less and none" \
      $clock $above [expr {$added + 1}] $below]
    if {$target - $below <= $above - $target} {
      set mean $below
      set restored 0
    } else {
      lappend pin_buffers [cts_pin_buffer $clock $added]
      incr added
      foreach inst $clusters master $masters {
        $inst swapMaster $master
      }
      detailed_placement
      estimate_parasitics -placement
      set mean [cts_mean_insertion $clock slow]
      set restored [llength $clusters]
    }
  }
  puts [format "cts: %s mean insertion at slow %.3f ns against %.3f ns, %d of %d cluster buffers at buf_4, %d buffers at the clock pin" \
    $clock $mean $target [expr {[llength $clusters] - $restored}] [llength $clusters] $added]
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
