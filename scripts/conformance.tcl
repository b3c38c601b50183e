# Yield-rule conformance report

set design_db build/merger/6_final.odb
if {[info exists ::env(CONFORMANCE_DB)]} {
  set design_db $::env(CONFORMANCE_DB)
}
set report_file build/merger/reports/conformance.rpt
if {[info exists ::env(CONFORMANCE_REPORT)]} {
  set report_file $::env(CONFORMANCE_REPORT)
}
set sdc_file constraints/func.sdc
if {[info exists ::env(CONFORMANCE_SDC)]} {
  set sdc_file $::env(CONFORMANCE_SDC)
}
set platform_dir build/platform
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set report_lines {}
set failed 0

proc note {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc verdict {name count} {
  global failed
  if {$count > 0} {
    set failed 1
    return "$name FAIL"
  }
  return "$name PASS"
}

# Read the routed database, the cells' Liberty and the clocks
if {[file extension $design_db] eq ".def"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach lef [glob $platform_dir/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
  }
  read_def $design_db
} else {
  read_db $design_db
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob -nocomplain $platform_dir/lib/RM_IHPSG13_2P_*_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_sdc $sdc_file
source [file join [file dirname [info script]] .. flow yield.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
note "conformance: $design_db"

# Check the clock trunk layers
lassign [yield_trunk_nets] trunks mixed
set allowed {}
foreach name $yield_trunk_layers {
  lappend allowed [$tech findLayer $name]
}
set off_layer {}
set off_pins {}
set unrouted {}
set pin_stubs 0
foreach net $trunks {
  set cells {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch -exact $allowed [$box getTechLayer]] < 0} {
          lappend off_pins "[$bterm getName] pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[lsearch -exact $allowed $layer] < 0} {
        # Pass the landing pads of a via stack above a pin of the net
        # They lie over the cell that the net enters, and may reach past its
        # edge by the length that the layer's minimum area asks of a pad.
        # Some readers give the minimum area in square database units.
        set area [$layer getArea]
        if {$area > 1.0} {
          set area [expr {$area / double($dbu) / $dbu}]
        }
        set reach [expr {int($area / [$layer getWidth] * $dbu * $dbu)}]
        set over_cell 0
        foreach cell $cells {
          lassign $cell x0 y0 x1 y1
          set x0 [expr {$x0 - $reach}]
          set y0 [expr {$y0 - $reach}]
          set x1 [expr {$x1 + $reach}]
          set y1 [expr {$y1 + $reach}]
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set over_cell 1
            break
          }
        }
        if {$over_cell} {
          incr pin_stubs
          continue
        }
        set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        lappend off_layer [format "%s %s %.2f um at (%.2f, %.2f)" [$net getName] [$layer getName] \
          $length [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
      }
    }
  }
}
set trunk_faults [expr {[llength $off_layer] + [llength $off_pins] + [llength $unrouted]}]
if {[llength $trunks] == 0} {
  note "clock trunks: no trunk net found from the clocks of $sdc_file"
  set trunk_faults 1
}
note "[verdict {clock trunks:} $trunk_faults] [llength $trunks] nets on [join $yield_trunk_layers -],\
 [llength $off_layer] wires off them, [llength $off_pins] pins off them, [llength $unrouted] unrouted,\
 [llength $mixed] also clocking registers, $pin_stubs pin landing pads inside their cells"
foreach line [lrange [concat $off_layer $off_pins $unrouted] 0 19] {
  note "  $line"
}

# Check the padding of listed cells in each row
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$master getName]]
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set clearance [expr {$yield_pad_sites * $site_width}]
set listed 0
set unpadded {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] left right name master
    if {[lsearch -exact $yield_padded_masters $master] < 0} {
      continue
    }
    incr listed
    if {$i > 0} {
      set gap [expr {$left - [lindex $cells [expr {$i - 1}] 1]}]
      if {$gap < $clearance} {
        lappend unpadded [format "%s (%s) left gap %.2f um" $name $master [expr {$gap / double($dbu)}]]
      }
    }
    if {$i < $count - 1} {
      set gap [expr {[lindex $cells [expr {$i + 1}] 0] - $right}]
      if {$gap < $clearance} {
        lappend unpadded [format "%s (%s) right gap %.2f um" $name $master [expr {$gap / double($dbu)}]]
      }
    }
  }
}
note "[verdict {padding:} [llength $unpadded]] $listed listed cells, $yield_pad_sites site each side,\
 [llength $unpadded] sides closer"
foreach line [lrange $unpadded 0 19] {
  note "  $line"
}

# Find the reserved-track phase
set layer [$tech findLayer $yield_reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set origin [[$block getDieArea] yMin]
set step [$layer getPitch]
set phase ""
if {[info exists ::env(M5_RESERVED_PHASE)]} {
  set phase $::env(M5_RESERVED_PHASE)
  set phase_from "environment"
} else {
  set property [odb::dbIntProperty_find $block yield_reserved_phase]
  if {$property ne "NULL" && $property ne ""} {
    set phase [$property getValue]
    set phase_from "database"
  } else {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer} {
        set track [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) / $step}]
        set phase [expr {$track % $yield_reserved_period}]
        set phase_from "blockages"
        break
      }
    }
  }
}

# Collect the power straps on the reserved layer
set straps {}
set pads {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $layer} {
          lappend pads [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] "[$net getName] via pad"]
        }
      }
    }
  }
}
set strap_bins [dict create]
set bin [expr {10 * $dbu}]
foreach strap $straps {
  lassign $strap x0 y0 x1 y1
  for {set b [expr {$y0 / $bin}]} {$b <= $y1 / $bin} {incr b} {
    dict lappend strap_bins $b $strap
  }
}

proc inside_strap {x0 y0 x1 y1} {
  global strap_bins bin
  if {![dict exists $strap_bins [expr {$y0 / $bin}]]} {
    return 0
  }
  foreach strap [dict get $strap_bins [expr {$y0 / $bin}]] {
    lassign $strap a b c d
    if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} {
      return 1
    }
  }
  return 0
}

# Collect every other shape on the reserved layer
set shapes $pads
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $layer} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "[$net getName] wire"]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      set x [$point getX]
      set y [$point getY]
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $layer} {
          lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] "[$net getName] via pad"]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$bterm getName] pin"]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $layer} {
    set rect [$fill getRect]
    lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "fill"]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set on_layer 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set on_layer 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set on_layer 1
        }
      }
    }
  }
  if {$on_layer} {
    lappend shapes [concat [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
      [[$inst getBBox] xMax] [[$inst getBBox] yMax] [list "[$inst getName] cell"]]
  }
}

# Check the reserved tracks
set on_reserved {}
set stray_pads {}
if {$phase eq ""} {
  note "reserved tracks: FAIL no phase in the environment, the database or its blockages"
  set failed 1
} else {
  foreach pad $pads {
    lassign $pad x0 y0 x1 y1 what
    if {![inside_strap $x0 $y0 $x1 $y1]} {
      lappend stray_pads [format "%s at (%.2f, %.2f)" $what [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    }
  }
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1 what
    set first [expr {int(ceil(double($y0 - $half_width - $origin) / $step))}]
    set last [expr {int(floor(double($y1 + $half_width - $origin) / $step))}]
    for {set track $first} {$track <= $last} {incr track} {
      set y [expr {$origin + $track * $step}]
      if {($track - $phase) % $yield_reserved_period != 0} {
        continue
      }
      if {$y1 <= $y - $half_width || $y0 >= $y + $half_width} {
        continue
      }
      if {[inside_strap $x0 $y0 $x1 $y1]} {
        continue
      }
      lappend on_reserved [format "%s at (%.2f, %.2f) on track y %.2f" $what \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set track_faults [expr {[llength $on_reserved] + [llength $stray_pads]}]
  note "[verdict {reserved tracks:} $track_faults] $yield_reserved_layer phase $phase of $yield_reserved_period\
 (from the $phase_from), [llength $shapes] shapes checked, [llength $on_reserved] on reserved tracks,\
 [llength $stray_pads] grid via pads outside straps"
  foreach line [lrange [concat $on_reserved $stray_pads] 0 19] {
    note "  $line"
  }
}

# Whether a box lies wholly outside the L-shaped outline
# The reader of a polygonal die blocks the notch on every layer. Those
# blockages lie outside the block and are passed over.
proc outside_die {x0 y0 x1 y1} {
  global block
  set heights [list $y0 [expr {$y1 - 1}]]
  set points [[$block getDieAreaPolygon] getPoints]
  if {[catch {$points size} count]} {
    set corners $points
  } else {
    set corners {}
    for {set i 0} {$i < $count} {incr i} {
      lappend corners [list [[$points get $i] x] [[$points get $i] y]]
    }
  }
  foreach corner $corners {
    set y [lindex $corner 1]
    if {$y > $y0 && $y < $y1} {
      lappend heights $y
    }
  }
  foreach y $heights {
    foreach span [yield_die_spans $block $y] {
      lassign $span left right
      if {$left < $x1 && $right > $x0} {
        return 0
      }
    }
  }
  return 1
}

# Shapes of every kind on one layer
# The wires and vias of signal and supply nets, pins, obstructions, fill, and
# the abstracts of the placed cells and macros are read.
proc layer_shapes {layer} {
  global block dbu
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia]} {
            if {[$shape getTechLayer] eq $layer} {
              lappend shapes [list [$shape xMin] [$shape yMin] "[$net getName] wire"]
            }
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend shapes [list [expr {[$point getX] + [$via_box xMin]}] [expr {[$point getY] + [$via_box yMin]}] \
                "[$net getName] via"]
            }
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] "[$net getName] special wire"]
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] "[$net getName] special via"]
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] "[$bterm getName] pin"]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && ![outside_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend shapes [list [$box xMin] [$box yMin] "obstruction"]
    }
  }
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} {
      set rect [$fill getRect]
      lappend shapes [list [$rect xMin] [$rect yMin] "fill"]
    }
  }

  # Read each master's abstract once
  set on_layer [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $on_layer $name]} {
      set found 0
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} {
          set found 1
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
              set found 1
            }
          }
        }
      }
      dict set on_layer $name $found
    }
    if {[dict get $on_layer $name]} {
      set box [$inst getBBox]
      lappend shapes [list [$box xMin] [$box yMin] "[$inst getName] ($name) layout"]
    }
  }
  return $shapes
}

# Check that the chip's layer is empty
set chip_layer_name TopMetal2
set chip_layer [$tech findLayer $chip_layer_name]
if {$chip_layer eq "NULL"} {
  note "chip layer: FAIL the technology has no layer $chip_layer_name"
  set failed 1
} else {
  set chip_shapes [layer_shapes $chip_layer]
  set notch_blockages 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $chip_layer && [outside_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr notch_blockages
    }
  }
  note "[verdict {chip layer:} [llength $chip_shapes]] [llength $chip_shapes] shapes on $chip_layer_name\
 (wires, vias, special wires, pins, obstructions, fill, cell and macro abstracts),\
 $notch_blockages notch blockages outside the outline passed over"
  foreach shape [lrange $chip_shapes 0 19] {
    lassign $shape x y what
    note [format "  %s at (%.2f, %.2f)" $what [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Write the report
if {$failed} {
  note "conformance: FAIL"
} else {
  note "conformance: PASS"
}
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $report_lines "\n"]
close $handle
if {$failed} {
  exit 1
}
