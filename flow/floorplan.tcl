# Merger floorplan

source flow/settings.tcl
set setup_input $netlist
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Measure the synthesized area
set scan_twin [dict create {*}$scan_pairs]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$floorplan_count_scan && [dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $floorplan_utilization}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, L-shaped core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_target [expr {100 * $floorplan_utilization}]]

# Size the outline
# The bounding box is W by H = W * aspect with the north-east W/2 by H/2
# notched out; the core lies core_margin inside every edge, notch included, so
# its area is (W - 2m)(H - 2m) - W H / 4. Solve for W and round up to 10 um.
set m $core_margin
set a [expr {0.75 * $floorplan_aspect}]
set b [expr {-2.0 * $m * (1.0 + $floorplan_aspect)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_width [expr {10.0 * ceil((-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) / 10.0)}]
# The outline is frozen either way: a netlist that needs less keeps it, so
# that the pins, straps and tracks stay where the chip has them (release
# 1.2's synthesis wanted 3,000 um in run a9, and every pin moved).
if {$die_width != $floorplan_frozen_width} {
  puts [format "floorplan: %.0f um wanted, held to the frozen outline of %.0f um" $die_width $floorplan_frozen_width]
  set die_width $floorplan_frozen_width
}
set die_height [expr {10.0 * ceil($die_width * $floorplan_aspect / 10.0)}]
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]

# Snap the core to sites and rows
set core_x0 [expr {$site_width * ceil($m / $site_width)}]
set core_y0 [expr {$row_height * ceil($m / $row_height)}]
set core_x1 [expr {$site_width * floor(($die_width - $m) / $site_width)}]
set core_y1 [expr {$row_height * floor(($die_height - $m) / $row_height)}]
set core_xn [expr {$site_width * floor(($notch_x - $m) / $site_width)}]
set core_yn [expr {$row_height * floor(($notch_y - $m) / $row_height)}]
set core_l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $core_xn) * ($core_y1 - $core_yn)}]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, L-shaped core %.0f um2" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $core_l_area]
puts [format "floorplan: starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]

# Make the L-shaped die and core
# OpenROAD takes a polygonal die: rows are made on the L alone, and the notch
# stays free for the pattern unit.
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_yn $core_xn $core_yn $core_xn $core_y1 $core_x0 $core_y1]
initialize_floorplan -site $site_name -die_area $die_polygon -core_area $core_polygon

# Lay the routing tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Leave out the reserved tracks
# The grid of the reserved layer is rebuilt as one pattern for each kept phase,
# so the router never sees a reserved track.
set reserved_layer [[ord::get_db_tech] findLayer $yield_reserved_layer]
set reserved_grid [$block findTrackGrid $reserved_layer]
set track_pitch [expr {round($track_pitch_y * $dbu)}]
set track_step [expr {$track_pitch * $yield_reserved_period}]
set die_top [expr {round($die_height * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
odb::dbTrackGrid_destroy $reserved_grid
set reserved_grid [odb::dbTrackGrid_create $block $reserved_layer]
$reserved_grid addGridPatternX 0 [expr {$die_right / round($track_pitch_x * $dbu) + 1}] [expr {round($track_pitch_x * $dbu)}]
for {set phase 0} {$phase < $yield_reserved_period} {incr phase} {
  if {$phase == $reserved_track_phase} {
    continue
  }
  set origin [expr {$phase * $track_pitch}]
  $reserved_grid addGridPatternY $origin [expr {($die_top - $origin) / $track_step + 1}] $track_step
}
puts "floorplan: $yield_reserved_layer track k is reserved where k mod $yield_reserved_period = $reserved_track_phase"
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the banks
source flow/macros.tcl

# Place the pins
source flow/pins.tcl

# Swap in scan flops
# Scan replacement must come before the power grid, and before the guides,
# because it makes the flops anew.
scan_substitute

# Attribute the logic to units
# Registers carry their module's name. Gates are anonymous after flattening
# and are counted with the first unit found behind them, walking back from
# the registers' inputs.
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit ""
  if {[regexp {^u_back\.u_bank_([0-9]+)\.} $name -> number]} {
    set unit bank_$number
  } elseif {[regexp {^g_link\\?\[([0-9]+)\\?\]\.} $name -> number]} {
    set unit link_$number
  } elseif {[regexp {^u_aligner\.g_crossing\\?\[([0-9]+)\\?\]\.} $name -> number]} {
    set unit crossing_$number
  } else {
    foreach {candidate patterns} $guide_units {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set unit $candidate
          break
        }
      }
      if {$unit ne ""} {
        break
      }
    }
  }
  if {$unit ne ""} {
    dict set unit_of $inst $unit
    if {[[$inst getMaster] isSequential]} {
      lappend queue $inst
    }
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set source [[$iterm getNet] getFirstDriverInst]
      if {$source eq "NULL" || [dict exists $unit_of $source]} {
        continue
      }
      if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
        continue
      }
      dict set unit_of $source $unit
      lappend next $source
    }
  }
  set queue $next
}
set unit_area [dict create]
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[dict exists $unit_area $unit]} {
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  dict set unit_area $unit $area
}
dict for {unit area} $unit_area {
  puts [format "floorplan: unit %-12s %9.0f um2" $unit $area]
}

# Find the readout output registers
# They are the registers that drive a readout port, through buffers at most.
proc port_register {net} {
  set inst [$net getFirstDriverInst]
  if {$inst eq "NULL"} {
    return ""
  }
  if {[[$inst getMaster] isSequential]} {
    return $inst
  }
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [port_register [[lindex $inputs 0] getNet]]
}
set readout_north {}
set readout_east {}
foreach bterm [$block getBTerms] {
  if {![regexp {^ro_(data\[([0-9]+)\]|valid|hit|tag)} [$bterm getName] -> field bit] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set register [port_register [$bterm getNet]]
  if {$register eq ""} {
    continue
  }
  if {$bit ne "" && $bit >= 192} {
    lappend readout_east $register
  } else {
    lappend readout_north $register
  }
}
proc cell_area {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}
puts [format "floorplan: readout registers %d north, %d east" [llength $readout_north] [llength $readout_east]]

# Cut a box out of a list of boxes
proc boxes_minus {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend result $box
      continue
    }
    if {$cy1 < $y1} { lappend result [list $x0 $cy1 $x1 $y1] }
    if {$cy0 > $y0} { lappend result [list $x0 $y0 $x1 $cy0] }
    set my0 [expr {max($y0, $cy0)}]
    set my1 [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend result [list $x0 $my0 $cx0 $my1] }
    if {$cx1 < $x1} { lappend result [list $cx1 $my0 $x1 $my1] }
  }
  return $result
}

# Size the guides from the synthesized area
proc snap_x {value} {
  global site_width
  return [expr {$site_width * round($value / $site_width)}]
}
proc snap_y {value} {
  global row_height
  return [expr {$row_height * round($value / $row_height)}]
}
set link_area 0.0
for {set link 0} {$link < 36} {incr link} {
  set link_area [expr {$link_area + [dict get $unit_area link_$link]}]
}
set band_depth [snap_x [expr {$link_area / $guide_utilization / ($core_y1 - $core_y0)}]]
set band_east [expr {$core_x0 + $band_depth}]
set north_middle [snap_y [expr {($core_yn + $core_y1) / 2.0}]]
set south_middle [snap_y [expr {($core_y0 + $core_yn) / 2.0}]]
set readout_height [snap_y [expr {$pin_corner_keepout + 2.0 * [llength $readout_north] + 20.0}]]
set readout_width [snap_x [expr {max($guide_min_width, [cell_area $readout_north] / $guide_utilization / $readout_height)}]]
set readout_box [list [expr {$core_xn - $readout_width}] $core_yn $core_xn [expr {$core_yn + $readout_height}]]
set station_width [expr {$core_xn - $band_east}]
set side [expr {min($station_width - $readout_width, sqrt([dict get $unit_area select_north] / $guide_utilization))}]
set select_north_box [list [snap_x [expr {$core_xn - $readout_width - $side}]] $core_yn [expr {$core_xn - $readout_width}] \
  [snap_y [expr {$core_yn + [dict get $unit_area select_north] / $guide_utilization / $side}]]]
set side [expr {min($station_width, sqrt([dict get $unit_area select_south] / $guide_utilization))}]
set select_south_box [list [snap_x [expr {$core_xn - $side}]] \
  [snap_y [expr {$core_yn - [dict get $unit_area select_south] / $guide_utilization / $side}]] $core_xn $core_yn]
set readout_east_width [snap_x [expr {$pin_corner_keepout + 2.0 * [llength $readout_east] + 20.0}]]
set readout_east_box [list $core_xn [snap_y [expr {$banks_top + $macro_halo_side}]] \
  [expr {$core_xn + $readout_east_width}] $core_yn]

# Put the fabric in the south-east corner of the south-west quarter
# The banks stand on the south edge, so the register file and the bridge lie
# west of them, beside the AHB pins.
set side [expr {sqrt([dict get $unit_area fabric] / $guide_utilization)}]
set fabric_box [list [snap_x [expr {$core_xn - $side}]] $core_y0 $core_xn [snap_y [expr {$core_y0 + $side}]]]
set guide_boxes [dict create]
dict set guide_boxes link_band [list [list $core_x0 $core_y0 $band_east $core_y1]]

# Give each link its slice of the band
# A link's receiver and FIFO lie in the slice of the band beside its pins,
# and its part of the aligned crossing register just east of the band, in
# link order, so that no link's words run along the band.
set link_span {}
for {set link 0} {$link < 36} {incr link} {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {![regexp {^lnk_(data|sof)\[([0-9]+)\]$} [$bterm getName] -> kind bit]} {
      continue
    }
    if {($kind eq "sof" && $bit != $link) || ($kind eq "data" && $bit / 16 != $link)} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
  lappend link_span [list $low $high]
}
set seed_boxes [dict create]
for {set link 0} {$link < 36} {incr link} {
  set top $core_y1
  set bottom $core_y0
  if {$link > 0} {
    set top [snap_y [expr {([lindex $link_span $link 1] + [lindex $link_span [expr {$link - 1}] 0]) / 2.0}]]
  }
  if {$link < 35} {
    set bottom [snap_y [expr {([lindex $link_span $link 0] + [lindex $link_span [expr {$link + 1}] 1]) / 2.0}]]
  }
  dict set seed_boxes link_$link [list [list $core_x0 $bottom $band_east $top]]
  set depth [snap_x [expr {max($guide_min_width, [dict get $unit_area crossing_$link] / $guide_utilization / ($top - $bottom))}]]
  dict set seed_boxes crossing_$link [list [list $band_east $bottom [expr {$band_east + $depth}] $top]]
}
dict set guide_boxes readout_north [list $readout_box]
dict set guide_boxes readout_east [list $readout_east_box]
dict set guide_boxes select_north [list $select_north_box]
dict set guide_boxes select_south [list $select_south_box]
set quarters [list \
  station_0 [list $band_east $north_middle $core_xn $core_y1] \
  station_1 [list $band_east $core_yn $core_xn $north_middle] \
  station_2 [list $band_east $south_middle $core_xn $core_yn] \
  station_3 [list $band_east $core_y0 $core_xn $south_middle]]
foreach {unit box} $quarters {
  set boxes [list $box]
  foreach cut [list $readout_box $select_north_box $select_south_box $fabric_box] {
    set boxes [boxes_minus $boxes $cut]
  }
  dict set guide_boxes $unit $boxes
}
dict set guide_boxes fabric [list $fabric_box]
foreach entry $macro_boxes {
  lassign $entry number inst orient x0 y0 x1 y1 street_bottom street_top
  set middle [snap_y [expr {($street_bottom + $street_top) / 2.0}]]
  set x0 [expr {$x0 / double($dbu)}]
  set x1 [expr {$x1 / double($dbu)}]
  if {$orient eq "R0"} {
    dict set guide_boxes bank_$number [list [list $x0 $middle $x1 $street_top]]
  } else {
    dict set guide_boxes bank_$number [list [list $x0 $street_bottom $x1 $middle]]
  }
}
puts [format "floorplan: link band %.2f um deep" $band_depth]

# Seed the units in their guides
# A fence for every unit would leave no room for gates, repair buffers and
# the clock tree, so the guides are starting places: each unit's cells are
# spread over its boxes, and global placement goes on from there.
dict for {unit insts} [dict create readout_north $readout_north readout_east $readout_east] {
  foreach inst $insts {
    dict set unit_of $inst $unit
  }
}
set members [dict create]
dict for {inst owner} $unit_of {
  dict lappend members $owner $inst
}
set seeded 0
dict for {unit boxes} [dict merge [dict remove $guide_boxes link_band] $seed_boxes] {
  if {![dict exists $members $unit]} {
    continue
  }
  set insts [dict get $members $unit]
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set pitch [expr {sqrt($area / [llength $insts])}]
  while 1 {
    set spots {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
          lappend spots [list $x $y]
        }
      }
    }
    if {[llength $spots] >= [llength $insts]} {
      break
    }
    set pitch [expr {0.95 * $pitch}]
  }
  set step [expr {double([llength $spots]) / [llength $insts]}]
  set index 0
  foreach inst $insts {
    lassign [lindex $spots [expr {int($index * $step)}]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  incr seeded [llength $insts]
  puts [format "floorplan: guide %-13s %d box(es) %9.0f um2, %6d cells" $unit [llength $boxes] $area [llength $insts]]
}
puts "floorplan: $seeded cells seeded in their guides"

# Fence the logic for global placement
# Wires cross a bank row only beside the columns, and the placer does not
# know it. Each street is fenced with its four banks' logic, and every other
# cell but the readout port registers with the west half of the L, so that
# no net runs from a street across a bank row to another street or to the
# west half. Placement lifts the fences once global placement is done.
set fenced [dict create]
for {set street 0} {$street < $bank_count / 4} {incr street} {
  set region [odb::dbRegion_create $block street_$street]
  set edges {}
  foreach entry $macro_boxes {
    lassign $entry number inst orient bank_x0 bank_y0 bank_x1 bank_y1 bottom top
    if {$number / 4 != $street} {
      continue
    }
    lappend edges $bank_x0 $bank_x1
    set street_bottom $bottom
    set street_top $top
    if {[dict exists $members bank_$number]} {
      foreach inst [dict get $members bank_$number] {
        $region addInst $inst
        dict set fenced $inst 1
      }
    }
  }
  set edges [lsort -integer $edges]
  odb::dbBox_create $region [lindex $edges 0] [expr {round($street_bottom * $dbu)}] \
    [lindex $edges end] [expr {round($street_top * $dbu)}]
  $region setRegionType EXCLUSIVE
  puts [format "floorplan: street %d fenced with %d cells" $street [llength [$region getRegionInsts]]]
}
foreach inst [concat $readout_north $readout_east] {
  dict set fenced $inst 1
}
set region [odb::dbRegion_create $block west_half]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $fenced $inst]} {
    $region addInst $inst
  }
}
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_xn * $dbu)}] [expr {round($core_y1 * $dbu)}]
$region setRegionType EXCLUSIVE
puts [format "floorplan: west half fenced with %d cells" [llength [$region getRegionInsts]]]

# Record the guides for the reports
file mkdir $build_dir
set handle [open $build_dir/2_floorplan.guides w]
dict for {unit boxes} $guide_boxes {
  set rounded {}
  foreach box $boxes {
    lappend rounded [lmap value $box {format %.3f $value}]
  }
  puts $handle [list $unit $rounded]
}
close $handle

# Build the power grid
if {[file exists flow/pdn.tcl]} {
  source flow/pdn.tcl
}

# Save the floorplan
write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
