# Merger placement

source flow/settings.tcl
set setup_input $build_dir/2_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
set block [ord::get_db_block]

# Keep buffers off the read data
# Each B_DOUT pin feeds one capture flop, which is pulled onto the pin below,
# so the placer's own repairs must leave these nets alone.
set read_nets {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    foreach pin [$macro getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend read_nets [$pin getNet]
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
}

# Pull the readout output registers onto their ports
# Each register that drives a readout port, through buffers at most, goes
# to the nearer of two rows: the one that ends west of its pin, for a pin on
# the vertical edge of the notch, and the top one below it, for a pin on the
# horizontal edge. They are held there through global placement, so that
# the logic in front of them is placed for them.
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
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set readout_registers {}
foreach bterm [$block getBTerms] {
  if {![string match ro_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set register [port_register [$bterm getNet]]
  if {$register eq ""} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$register getMaster] getWidth]
  set spot ""
  set nearest ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$pin_y >= $y0 && $pin_y < $y1 && $x1 <= $pin_x} {
      set distance [expr {$pin_x - $x1}]
      set place [list [expr {$x1 - $width}] $y0]
    } elseif {$pin_x >= $x0 && $pin_x < $x1 && $y1 <= $pin_y} {
      set distance [expr {$pin_y - $y1}]
      set place [list [expr {$pin_x - $width / 2}] $y0]
    } else {
      continue
    }
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set spot $place
    }
  }
  if {$spot ne ""} {
    $register setLocation {*}$spot
    $register setPlacementStatus FIRM
    lappend readout_registers $register
  }
}
puts "place: [llength $readout_registers] readout registers pulled onto their ports"

# Place the spare cell groups
# They are fixed before global placement, which then places the logic
# round them.
source flow/spares.tcl

# Place for timing from the guides made in the floorplan
# Buffers that the placer would add on its own could not enter the street
# fences, so the netlist is left alone until the fences are lifted.
global_placement -skip_initial_place -timing_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow 0
foreach register $readout_registers {
  $register setPlacementStatus PLACED
}

# Lift the fences of the floorplan
# They steer global placement alone, and would keep repair buffers and the
# clock tree out of the streets. The streets' outlines stay known to the scan
# stitching.
set scan_street_boxes {}
foreach region [$block getRegions] {
  if {[string match street_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend scan_street_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
scan_stitch

# Pull the bank registers onto the macro pins
# Read data leaves a macro late in the cycle, so each capture flop goes to the
# first street row at its B_DOUT pin, and each register that drives a macro
# input to the row behind. Detailed placement then makes the rows legal.
set dbu [$block getDbUnitsPerMicron]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo_pin * $dbu)}]
set pulled {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      set registers {}
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
          lappend registers [$load getInst]
        }
      }
      set depth 0
    } else {
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL" || ![[$driver getMaster] isSequential]} {
        continue
      }
      set registers [list $driver]
      set depth 1
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach register $registers {
      set width [[$register getMaster] getWidth]
      if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $halo - ($depth + 1) * $row_step}]
      } else {
        set y [expr {[$box yMax] + $halo + $depth * $row_step}]
      }
      $register setLocation [expr {$x - $width / 2}] $y
      lappend pulled $register
    }
  }
}
puts "place: [llength $pulled] bank registers pulled onto their macro pins"
lappend pulled {*}$readout_registers

# Hold them there while the repairs move other cells
detailed_placement
foreach register $pulled {
  $register setPlacementStatus FIRM
}

# Repeat the hand-off wires
# A hit register drives its keep-three loop beside it and a hand-off register
# at a bank far away. Repeaters on the straight line between the two take the
# far load off the loop and keep the long wire's slew low, where the repairs
# alone sized one buffer at the driver for the whole wire.
set repeaters 0
set handoff_count 0
foreach load [get_pins $handoff_pins] {
  set load_inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "place: [get_full_name $load] has [llength $driver] drivers"
  }
  set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  lassign [list [[$driver_inst getBBox] xMin] [[$driver_inst getBBox] yMin]] x0 y0
  lassign [list [[$load_inst getBBox] xMin] [[$load_inst getBBox] yMin]] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {int($distance / $handoff_repeater_spacing)}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {($x0 + ($x1 - $x0) * $share) / double($dbu)}]
    set y [expr {($y0 + ($y1 - $y0) * $share) / double($dbu)}]
    insert_buffer -buffer_cell $handoff_repeater_cell -load_pins $load -location [list $x $y] \
      -buffer_name handoff_repeater -net_name handoff_wire
    incr repeaters
  }
  incr handoff_count
}
if {$handoff_count == 0} {
  error "place: no pin matches $handoff_pins"
}
puts "place: $repeaters repeaters on $handoff_count hand-off wires"

# Buffer every port that switches
# Sign-off wants a buffer between each port and the logic. Clock inputs get
# their root buffers in the clock tree stage.
buffer_ports -inputs -outputs

# Buffer slew, load and fanout
# scan_en is held by case analysis in the functional constraints, so its tree
# is asked for by name.
estimate_parasitics -placement
repair_design -case_ports

# Repair setup
# Long wires between the units miss the period before any clock tree exists.
repair_timing -setup -verbose

# Legalize the placement
detailed_placement
check_placement -verbose
foreach register $pulled {
  $register setPlacementStatus PLACED
}
foreach net $read_nets {
  $net setDoNotTouch 0
}

# Save the placement
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
puts "place: wrote $build_dir/3_place.odb and $build_dir/3_place.def"

# Report slack by clock at the slow corner
# The asynchronous group holds the recovery checks of the reset trees.
estimate_parasitics -placement
foreach clock {clk_core clk_link clk_ahb asynchronous} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -scenes slow -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$worst eq ""} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -scenes slow -group_path_count 1] 0] slack]
  }
  puts [format "place: %-12s WNS %7.3f ns  TNS %9.3f ns  %d failing endpoints" $clock $worst $total $failing]
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} -digits 3
report_tns
report_wns

# Report the SRAM read capture
foreach macro [get_cells -filter "ref_name == $sram_master" *] {
  report_checks -path_delay max -scenes slow -through [get_pins -of_objects $macro -filter "direction == output"] \
    -format end -group_path_count 1
}
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] \
  -filter "direction == output"] -group_path_count 1 -fields {capacitance slew fanout} -digits 3

# Report utilization
report_design_area
source scripts/utilization.tcl
