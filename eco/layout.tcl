# Merger release 1.1 layout ECO

source flow/settings.tcl
set ::clock_tree_built 1
set setup_input $::env(ECO_START)
source flow/setup.tcl
source flow/yield.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir $build_dir/reports
set dbu [$block getDbUnitsPerMicron]

# Record the start cells
# The report of added, removed and resized cells is taken against this.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# Create the added registers as scan flops, and the patch cells
set added_insts {}
set twin [dict create {*}$scan_pairs]
foreach entry $eco_added_registers {
  lassign $entry name master
  if {[dict exists $twin $master]} {
    set master [dict get $twin $master]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend added_insts $inst
}
# The patch's cells drive wires to logic far away, so each gets the next
# drive strength where the library has one.
foreach entry $eco_cells {
  lassign $entry name master
  set stronger [regsub {_1$} $master _2]
  if {$stronger ne $master && [[ord::get_db] findMaster $stronger] ne "NULL"} {
    set master $stronger
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend added_insts $inst
}
puts "eco: [llength $added_insts] cells created"

set eco_tap_master sg13g2_buf_2
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Net of a patch reference
# A new net is made on first use, an added register's output gets a net
# named after the register, and a constant gets a tie cell of its own.
set touched [dict create]
set tie_count 0
proc eco_net {kind ref} {
  global block touched tie_count added_insts
  switch $kind {
    new {
      set net [$block findNet $ref]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $ref]
      }
    }
    layout {
      set net [$block findNet $ref]
      if {$net eq "NULL"} {
        error "eco: the layout has no net $ref"
      }
    }
    state {
      lassign $ref name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the layout has no register $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [regsub {\$_.*$} $name ""]]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $ref]
      if {$bterm eq "NULL"} {
        error "eco: the layout has no port $ref"
      }
      set net [$bterm getNet]
    }
    const {
      incr tie_count
      set master [expr {$ref ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$tie_count]
      lappend added_insts $tie
      set net [odb::dbNet_create $block eco_const_$tie_count]
      [$tie findITerm [expr {$ref ? "L_HI" : "L_LO"}]] connect $net
    }
    default {
      error "eco: unknown reference kind $kind"
    }
  }
  dict set touched [$net getName] 1
  return $net
}

# Connect the patch cells and move the changed roots to their new logic
# A net of release 1.0 that the patch reads gets a buffer of its own beside
# its driver, so that the patch's wires load no path of release 1.0.
set taps [dict create]
set anchored [dict create]
foreach entry $eco_pins {
  lassign $entry name pin kind ref
  set net [eco_net $kind $ref]
  set driver {}
  if {$kind in {layout state}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $taps [$net getName]]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne {} && [$driver isPlaced]} {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $eco_tap_master] eco_tap_[dict size $taps]]
    set tapped [odb::dbNet_create $block eco_tap_[dict size $taps]_out]
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tapped
    dict set taps [$net getName] $tapped
    dict set touched [$tapped getName] 1
    lappend added_insts $tap
    dict set anchored [$tap getName] [inst_center $driver]
  }
  if {[dict exists $taps [$net getName]]} {
    set net [dict get $taps [$net getName]]
  }
  [[$block findInst $name] findITerm $pin] connect $net
}
puts "eco: [dict size $taps] nets of release 1.0 read through buffers"
set old_root_nets {}
foreach entry $eco_roots {
  lassign $entry name pin kind ref
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_root_nets $old
    dict set touched [$old getName] 1
  }
  $iterm connect [eco_net $kind $ref]
}
puts "eco: [llength $eco_pins] patch pins and [llength $eco_roots] root pins connected"

# Target of each new cell
# A cell goes to the mean of the places that its pins join: the driver of
# each input net and the loads of its output net. Pins on new cells count
# at those cells' estimates, which settle in a few rounds.
set new_names [dict create]
foreach inst $added_insts {
  dict set new_names [$inst getName] 1
}
proc pin_places {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return {}
  }
  set own [[$iterm getInst] getName]
  set places {}
  foreach other [$net getITerms] {
    set name [[$other getInst] getName]
    if {$name eq $own || [$other isOutputSignal] == [$iterm isOutputSignal]} {
      continue
    }
    lappend places [list inst $name [$other getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list point [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $places
}
set pin_lists [dict create]
set sum_x 0.0
set sum_y 0.0
set fixed_count 0
foreach inst $added_insts {
  set lists {}
  foreach iterm [$inst getITerms] {
    set places [pin_places $iterm]
    if {[llength $places] > 0} {
      lappend lists $places
    }
    foreach place $places {
      if {[lindex $place 0] eq "inst" && ![dict exists $new_names [lindex $place 1]]} {
        lassign [inst_center [lindex $place 2]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr fixed_count
      }
    }
  }
  dict set pin_lists [$inst getName] $lists
}
if {$fixed_count == 0} {
  error "eco: the patch touches no placed cell"
}
# Registers and the cells that drive them
# An added register goes beside the placed changed register whose new cone
# shares the most of its own, and a cell that drives a changed register
# goes beside that register, since the paths into the aligner's registers
# are the long ones.
proc patch_cone {net} {
  global new_names
  set cells [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![dict exists $new_names [$inst getName]] || [dict exists $cells [$inst getName]]
          || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}
set root_places [dict create]
set root_cones [dict create]
foreach entry $eco_roots {
  lassign $entry name pin kind ref
  if {$kind eq "new"} {
    dict set root_cones $name [patch_cone [$block findNet $ref]]
  }
}
dict for {name cone} $root_cones {
  set root [$block findInst $name]
  if {[$root isPlaced]} {
    dict set root_places $name [inst_center $root]
  }
}
dict for {name cone} $root_cones {
  if {[dict exists $root_places $name]} {
    continue
  }
  set best {}
  set best_shared 0
  dict for {other place} $root_places {
    set shared 0
    foreach cell [dict get $root_cones $other] {
      if {$cell in $cone} {
        incr shared
      }
    }
    if {$shared > $best_shared} {
      set best $other
      set best_shared $shared
    }
  }
  if {$best ne {}} {
    dict set anchored $name [dict get $root_places $best]
    dict set root_places $name [dict get $root_places $best]
  }
}
foreach entry $eco_roots {
  lassign $entry name pin kind ref
  if {$kind ne "new" || ![dict exists $root_places $name]} {
    continue
  }
  foreach iterm [[$block findNet $ref] getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      dict set anchored [[$iterm getInst] getName] [dict get $root_places $name]
    }
  }
}
set estimate [dict create]
foreach inst $added_insts {
  dict set estimate [$inst getName] [list [expr {$sum_x / $fixed_count}] [expr {$sum_y / $fixed_count}]]
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $added_insts {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach places [dict get $pin_lists [$inst getName]] {
      set px 0.0
      set py 0.0
      foreach place $places {
        if {[lindex $place 0] eq "point"} {
          lassign $place kind x y
        } elseif {[dict exists $estimate [lindex $place 1]]} {
          lassign [dict get $estimate [lindex $place 1]] x y
        } else {
          lassign [inst_center [lindex $place 2]] x y
        }
        set px [expr {$px + $x}]
        set py [expr {$py + $y}]
      }
      set sx [expr {$sx + $px / [llength $places]}]
      set sy [expr {$sy + $py / [llength $places]}]
      incr count
    }
    if {[dict exists $anchored [$inst getName]]} {
      dict set next [$inst getName] [dict get $anchored [$inst getName]]
    } elseif {$count > 0} {
      dict set next [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
    } else {
      dict set next [$inst getName] [dict get $estimate [$inst getName]]
    }
  }
  set estimate $next
}

# Occupied spans of each row
# Every placed cell blocks its own sites, and a padded cell also the sites of
# its padding, so that no new cell takes a keep-clear site of a fixed one.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {$yield_pad_sites * $site_width}]
set padded [dict create]
foreach master $padded_masters {
  dict set padded $master 1
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [lsort -integer [dict keys $rows]] 0]
set row_segments {}
foreach y [lsort -integer [dict keys $rows]] {
  foreach segment [dict get $rows $y] {
    lappend row_segments $y $segment
  }
}
proc occupy_box {box margin} {
  global keeps row_height row_origin
  set first [expr {int(floor(double([$box yMin] - $row_origin) / $row_height))}]
  set last [expr {int(ceil(double([$box yMax] - $row_origin) / $row_height)) - 1}]
  for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
    set y [expr {$row_origin + $index * $row_height}]
    dict lappend keeps $y [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}
proc occupy {inst} {
  global padded pad
  occupy_box [$inst getBBox] [expr {[dict exists $padded [[$inst getMaster] getName]] ? $pad : 0}]
}

# Whether a cell fits in a row at x
# Its body and padding must miss every other cell's body and padding, as
# the placement check counts them.
proc spans_hit {spans left right} {
  foreach span $spans {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}
proc fits {y left right margin} {
  global keeps
  if {![dict exists $keeps $y]} {
    return 1
  }
  return [expr {![spans_hit [dict get $keeps $y] [expr {$left - $margin}] [expr {$right + $margin}]]}]
}

# Place cells on the nearest free sites
# Every other placed cell stays where it is. The cells are placed in order
# of their names, each on the free site closest to its target, searching
# rows outward from the target's row. Returns the total distance moved.
proc legalize {insts targets} {
  global block keeps padded pad row_height row_segments site_width dbu
  set keeps [dict create]
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    occupy $inst
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      occupy_box [$blockage getBBox] 0
    }
  }
  set moved_total 0.0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    lassign [dict get $targets [$inst getName]] tx ty
    set width [[$inst getMaster] getWidth]
    set margin [expr {[dict exists $padded [[$inst getMaster] getName]] ? $pad : 0}]
    set best {}
    set best_cost 1e30
    foreach {y segment} $row_segments {
      set dy [expr {abs($y + $row_height / 2.0 - $ty)}]
      if {$dy >= $best_cost} {
        continue
      }
      lassign $segment row_left row_right orient
      set site0 [expr {round(($tx - $width / 2.0 - $row_left) / $site_width)}]
      set last_site [expr {($row_right - $row_left - $width) / $site_width}]
      for {set step 0} {$step <= 400} {incr step} {
        set dx [expr {$step * $site_width}]
        if {$dx + $dy >= $best_cost} {
          break
        }
        foreach site [list [expr {$site0 - $step}] [expr {$site0 + $step}]] {
          if {$site < 0 || $site > $last_site} {
            continue
          }
          set left [expr {$row_left + $site * $site_width}]
          if {[fits $y $left [expr {$left + $width}] $margin]} {
            set cost [expr {abs($left + $width / 2.0 - $tx) + $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $left $y $orient]
            }
          }
        }
      }
    }
    if {$best eq {}} {
      error "eco: no free site for [$inst getName]"
    }
    lassign $best left y orient
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    occupy $inst
    set moved_total [expr {$moved_total + $best_cost / $dbu}]
  }
  return $moved_total
}

set moved_total [legalize $added_insts $estimate]
puts [format "eco: %d cells placed, %.1f um from their targets in all" [llength $added_insts] $moved_total]

# Clock, reset and scan of the added registers
# Each takes its clock leaf, its reset net and its scan enable net from the
# nearest registers that share its clock and reset and whose nets have room
# under the fanout limit, and joins the scan chain of the nearest such
# register right after it.
set fanout_limit 8
proc sinks {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
proc nearest {names x y test} {
  global block
  set best {}
  set best_distance 1e30
  foreach name $names {
    set other [$block findInst $name]
    if {$other eq "NULL"} {
      continue
    }
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance && [apply $test $other]} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set chain_inserts {}
foreach entry $eco_added_registers {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  set siblings [dict get $eco_siblings $name]
  foreach pin {CLK RESET_B SCE} {
    set other [nearest $siblings $x $y [list {other} "expr {\[sinks \[\[\$other findITerm $pin\] getNet\]\] < $fanout_limit}"]]
    if {$other eq {}} {
      error "eco: no register near $name has room on its $pin net"
    }
    set net [[$other findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
    lassign [inst_center $other] ox oy
    puts [format "eco: %s %s on %s of %s, %.1f um away" $name $pin [$net getName] [$other getName] \
      [expr {(abs($ox - $x) + abs($oy - $y)) / $dbu}]]
  }
  set other [nearest $siblings $x $y {{other} {
    set count 0
    foreach load [[[$other findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        incr count
      }
    }
    expr {$count == 1}
  }}]
  if {$other eq {}} {
    error "eco: no scan chain near $name"
  }
  set previous [[$other findITerm Q] getNet]
  foreach load [$previous getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      set next_scan $load
    }
  }
  $next_scan disconnect
  $next_scan connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $previous
  dict set touched [$previous getName] 1
  lappend chain_inserts [list [$other getName] [$inst getName]]
  puts [format "eco: %s at (%.1f, %.1f) follows %s in its scan chain" $name [expr {$x / $dbu}] [expr {$y / $dbu}] [$other getName]]
}

# Remove the logic that the changed roots no longer read
set removed {}
set queue $old_root_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[sinks $net] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend queue $input
      dict set touched [$input getName] 1
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells no longer read, removed"

# Check the placement before routing
check_placement -verbose

# Route the touched nets again
# Their wires are taken off so that both routers lay them afresh, with the
# reserved Metal5 tracks and the trunk layers held as in the routing stage.
yield_clock_trunks
set detailed_route_args [list -output_drc $build_dir/reports/eco_drc.rpt -verbose 1]
set global_route_args {}
if {[file exists tools/hooks/route.tcl]} {
  source tools/hooks/route.tcl
}
proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -start_incremental
set nets {}
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
unroute $nets
global_route -end_incremental
puts "eco: [llength $nets] nets to route again"

# Fill the rows and route in detail
# The trunks that step off Metal4 and Metal5 are routed again after each
# detailed route.
proc fill_and_route {pass} {
  global route_fill_cells detailed_route_args threads build_dir yield_trunk_layers
  filler_placement $route_fill_cells
  global_connect
  set start [clock seconds]
  detailed_route {*}$detailed_route_args
  puts "eco: $pass detailed routing took [expr {[clock seconds] - $start}] s on $threads threads"
  if {[yield_mend_trunks $build_dir/reports/eco_drc.rpt] > 0} {
    error "eco: clock trunks left off [join $yield_trunk_layers -]"
  }
}
fill_and_route first

# Repair the changed paths on the extracted wires
# The patch's cells are the synthesized ones, and the nets that it adds or
# loads run as far as the logic that they join. Slew, load, setup and hold
# are repaired on extracted parasitics, with the start cells kept, and the
# buffers that this adds are placed like the patch's cells.
set_propagated_clock [all_clocks]
rc_extract $eco_dir/eco_first.spef
report_worst_slack -max
report_worst_slack -min
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
remove_fillers

# Keep every start cell and every net that the patch left alone as it is
# Repair may then buffer the patch's nets and size its cells, but never
# resizes or moves a cell of release 1.0. Nets of the patch longer than
# 400 um get repeaters of the larger buffers, since they join FIFOs along
# the west edge to the aligner.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "eco: [dict size $touched] nets open to repair, $kept_nets kept"
set eco_max_wire_length 400
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_wire_length $eco_max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set repaired {}
set targets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  $inst rename eco_repair_[llength $repaired]
  lappend repaired $inst
  dict set targets [$inst getName] [inst_center $inst]
}
set moved_total [legalize $repaired $targets]
puts [format "eco: %d repair cells placed, %.1f um from where repair put them in all" [llength $repaired] $moved_total]
check_placement -verbose
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend nets $net
  }
}
unroute $nets
global_route -end_incremental
puts "eco: [llength $nets] nets changed by repair, to route again"
fill_and_route second
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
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

# Write the changed cells
set end_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set end_cells [$inst getName] [[$inst getMaster] getName]
}
set changes [open $eco_dir/changed_cells.txt w]
puts $changes "# Cells changed by the layout ECO, written by eco/layout.tcl"
foreach kind {added removed resized} {
  set names {}
  if {$kind eq "added"} {
    dict for {name master} $end_cells {
      if {![dict exists $start_cells $name]} {
        lappend names "$name $master"
      }
    }
  } else {
    dict for {name master} $start_cells {
      if {$kind eq "removed" && ![dict exists $end_cells $name]} {
        lappend names "$name $master"
      } elseif {$kind eq "resized" && [dict exists $end_cells $name] && [dict get $end_cells $name] ne $master} {
        lappend names "$name $master [dict get $end_cells $name]"
      }
    }
  }
  puts $changes "$kind [llength $names]"
  foreach line [lsort $names] {
    puts $changes "  $line"
  }
  puts "eco: [llength $names] cells $kind"
}
close $changes

# Write the scan chains with the added registers in place
set chains_in [open $::env(ECO_CHAINS) r]
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
foreach insert $chain_inserts {
  lassign $insert previous name
  set at [lsearch -exact $lines "  $previous"]
  if {$at < 0} {
    error "eco: $previous is in no scan chain"
  }
  set lines [linsert $lines [expr {$at + 1}] "  $name"]
  for {set header $at} {![string match "chain *" [lindex $lines $header]]} {incr header -1} {}
  lassign [lindex $lines $header] word number clock length
  lset lines $header "chain $number $clock [expr {$length + 1}]"
}
set chains_out [open $build_dir/scan_chains.txt w]
puts $chains_out [join $lines "\n"]
close $chains_out

# Save the database for the final stage
write_db $build_dir/5_eco.odb
puts "eco: wrote $build_dir/5_eco.odb"
