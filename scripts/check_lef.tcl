# Abstract against the routed DEF

source flow/settings.tcl
set lef_file $::env(CHECK_LEF)
set def_file $::env(CHECK_DEF)
set failures 0
set bin_height 2000

proc fail {message} {
  global failures
  incr failures
  puts "lef: FAIL $message"
}

# Read the DEF and the abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
read_lef $lef_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
  puts "lef: FAIL $lef_file has no macro $design"
  exit 1
}
puts "lef: $lef_file against $def_file"

# Take the die's corners
set points [[$block getDieAreaPolygon] getPoints]
if {![catch {$points size} count]} {
  set vector $points
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set point [$vector get $i]
    lappend points [list [$point x] [$point y]]
  }
}

# Cut the die into rectangles between the heights of its corners
proc die_spans {y} {
  global points
  set crossings {}
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    if {$ax == $bx && $y >= min($ay, $by) && $y < max($ay, $by)} {
      lappend crossings $ax
    }
  }
  set spans {}
  foreach {left right} [lsort -integer $crossings] {
    lappend spans [list $left $right]
  }
  return $spans
}
set heights {}
foreach point $points {
  lappend heights [lindex $point 1]
}
set heights [lsort -integer -unique $heights]
set die_rects {}
set die_area 0
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  foreach span [die_spans $bottom] {
    lassign $span left right
    lappend die_rects [list $left $bottom $right $top]
    set die_area [expr {$die_area + double($right - $left) * ($top - $bottom)}]
  }
}

# Subtract rectangles from a rectangle
proc subtract {rect cuts} {
  set pieces [list $rect]
  foreach cut $cuts {
    lassign $cut c0 d0 c1 d1
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$c1 <= $x0 || $c0 >= $x1 || $d1 <= $y0 || $d0 >= $y1} {
        lappend kept $piece
        continue
      }
      if {$d0 > $y0} {
        lappend kept [list $x0 $y0 $x1 $d0]
      }
      if {$d1 < $y1} {
        lappend kept [list $x0 $d1 $x1 $y1]
      }
      set b0 [expr {max($y0, $d0)}]
      set b1 [expr {min($y1, $d1)}]
      if {$c0 > $x0} {
        lappend kept [list $x0 $b0 $c0 $b1]
      }
      if {$c1 < $x1} {
        lappend kept [list $c1 $b0 $x1 $b1]
      }
    }
    set pieces $kept
    if {[llength $pieces] == 0} {
      break
    }
  }
  return $pieces
}

# Sort rectangles into bins of height
proc binned {rects} {
  global bin_height
  set bins [dict create]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    for {set bin [expr {$y0 / $bin_height}]} {$bin <= ($y1 - 1) / $bin_height} {incr bin} {
      dict lappend bins $bin $rect
    }
  }
  return $bins
}
proc near {bins rect} {
  global bin_height
  lassign $rect x0 y0 x1 y1
  set found {}
  for {set bin [expr {$y0 / $bin_height}]} {$bin <= ($y1 - 1) / $bin_height} {incr bin} {
    if {[dict exists $bins $bin]} {
      lappend found {*}[dict get $bins $bin]
    }
  }
  return [lsort -unique $found]
}

# Collect the abstract's shapes by layer
proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_rect $box]
}
set pin_shapes [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [list [$mterm getName] {*}[box_rect $box]]
    }
  }
}

# Check the size and the outline with its notch
set die_box [$block getDieArea]
if {[$master getWidth] != [$die_box dx] || [$master getHeight] != [$die_box dy]} {
  fail "size [$master getWidth] by [$master getHeight], the die is [$die_box dx] by [$die_box dy]"
}
set outline [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}]
set outline_area 0
foreach rect $outline {
  lassign $rect x0 y0 x1 y1
  set outline_area [expr {$outline_area + double($x1 - $x0) * ($y1 - $y0)}]
  if {[llength [subtract $rect $die_rects]] > 0} {
    fail "outline rectangle $rect reaches outside the die"
  }
}
if {$outline_area != $die_area} {
  fail [format "outline covers %.0f um2, the die %.0f um2" [expr {$outline_area / $dbu / $dbu}] [expr {$die_area / $dbu / $dbu}]]
}
puts [format "lef: outline of %d rectangles, %.0f um2 against the die's %.0f um2 with %d corners" \
  [llength $outline] [expr {$outline_area / $dbu / $dbu}] [expr {$die_area / $dbu / $dbu}] [llength $points]]

# Check every port's direction, layer and position
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    fail "port $name has no pin in the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the DEF"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] {*}[box_rect $box]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] {*}[box_rect $box]]
    }
  }
  if {[lsort $expected] ne [lsort $found]} {
    fail "pin $name has [llength $found] shapes in the abstract, [lindex [lsort $found] 0] first; the DEF has [llength $expected], [lindex [lsort $expected] 0] first"
  }
  incr checked
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "the abstract has [llength [$master getMTerms]] pins, the DEF [llength [$block getBTerms]] ports"
}
puts "lef: $checked ports compared by direction, layer and shape"

# Collect the DEF's shapes on the upper layers
# Wires, via pads, special wires, port shapes and cell shapes are taken.
set reserved [$tech findLayer $yield_reserved_layer]
set upper [list $reserved [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]]
set def_shapes [dict create]
proc add_via {net via x y} {
  global upper def_shapes
  foreach via_box [$via getBoxes] {
    if {[$via_box getTechLayer] in $upper} {
      dict lappend def_shapes [[$via_box getTechLayer] getName] [list $net [expr {$x + [$via_box xMin]}] \
        [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        add_via $name $via $x $y
      } elseif {[$box getTechLayer] in $upper} {
        dict lappend def_shapes [[$box getTechLayer] getName] [list $name {*}[box_rect $box]]
      }
    }
  }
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
        if {[$shape getTechLayer] in $upper} {
          dict lappend def_shapes [[$shape getTechLayer] getName] [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      add_via $name $via [$point getX] [$point getY]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] in $upper} {
        dict lappend def_shapes [[$box getTechLayer] getName] [list [$bterm getName] {*}[box_rect $box]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set cell_master [$inst getMaster]
  set layers {}
  foreach box [$cell_master getObstructions] {
    if {[$box getTechLayer] in $upper} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach name [lsort -unique $layers] {
    dict lappend def_shapes $name [list [$inst getName] {*}[box_rect [$inst getBBox]]]
  }
}
foreach layer $upper {
  set name [$layer getName]
  puts "lef: [expr {[dict exists $def_shapes $name] ? [llength [dict get $def_shapes $name]] : 0}] DEF shapes on $name"
}

# Check the top metals
# TopMetal1 carries the supply pins alone, and TopMetal2 is left to the chip.
foreach key [dict keys $obstructions] {
  if {$key in {TopMetal1 TopMetal2}} {
    fail "the abstract blocks $key"
  }
}
if {[dict exists $pin_shapes TopMetal2]} {
  fail "the abstract has [llength [dict get $pin_shapes TopMetal2]] pin shapes on TopMetal2"
}
if {[dict exists $def_shapes TopMetal2]} {
  fail "the DEF has [llength [dict get $def_shapes TopMetal2]] shapes on TopMetal2"
}
set supply_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          dict lappend supply_pins [$mterm getName] [box_rect $box]
        }
      }
    }
  }
}
if {[dict size $supply_pins] == 0} {
  fail "the abstract has no supply pin on TopMetal1"
}
set loose 0
if {[dict exists $def_shapes TopMetal1]} {
  foreach shape [dict get $def_shapes TopMetal1] {
    set net [lindex $shape 0]
    set cover [expr {[dict exists $supply_pins $net] ? [dict get $supply_pins $net] : {}}]
    if {[llength [subtract [lrange $shape 1 end] $cover]] > 0} {
      incr loose
      if {$loose <= 10} {
        fail "TopMetal1 shape of $net at [lrange $shape 1 end] is outside the abstract's $net pins"
      }
    }
  }
}
dict for {net rects} $supply_pins {
  puts "lef: $net has [llength $rects] pin shapes on TopMetal1"
}
puts "lef: $loose TopMetal1 shapes of the DEF outside the supply pins, nothing on TopMetal2"

# Check the lower layers
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$reserved getRoutingLevel]} {
    continue
  }
  set name [$layer getName]
  set cover [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set open 0
  foreach die_rect $die_rects {
    set open [expr {$open + [llength [subtract $die_rect $cover]]}]
  }
  if {$open > 0} {
    fail "$name is not blocked over the whole die"
  } else {
    puts "lef: $name blocked over the die"
  }
}

# Find the reserved spans
# Each Metal5 blockage of the DEF that is one wire wide holds one reserved
# track free along a span; the reader's blockage of the notch is passed over.
# A span's band is the track's wire with one spacing on either side.
set band_half [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set origin [$die_box yMin]
set pitch [$reserved getPitch]
set bands {}
set off_phase 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $reserved || [$box getDY] != [$reserved getWidth]} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set track [expr {($y - $origin) / $pitch}]
  if {($y - $origin) % $pitch != 0 || ($track - $reserved_track_phase) % $yield_reserved_period != 0} {
    incr off_phase
  }
  lappend bands [list [$box xMin] [expr {$y - $band_half}] [$box xMax] [expr {$y + $band_half}]]
}
if {[llength $bands] == 0} {
  fail "the DEF has no blockage on $yield_reserved_layer"
}
if {$off_phase > 0} {
  fail "$off_phase $yield_reserved_layer blockages of the DEF lie off the reserved tracks"
}
puts "lef: [llength $bands] reserved spans on $yield_reserved_layer tracks $reserved_track_phase + ${yield_reserved_period}k"
set metal5 [expr {[dict exists $obstructions $yield_reserved_layer] ? [dict get $obstructions $yield_reserved_layer] : {}}]
set metal5_bins [binned $metal5]
set band_bins [binned $bands]

# Check that every reserved span is open
set closed 0
foreach band $bands {
  lassign $band x0 y0 x1 y1
  foreach rect [near $metal5_bins $band] {
    lassign $rect a0 b0 a1 b1
    if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
      incr closed
      if {$closed <= 10} {
        fail [format "reserved span at y %.3f from x %.3f to %.3f is blocked by %s" [expr {($y0 + $band_half) / double($dbu)}] \
          [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $rect]
      }
      break
    }
  }
}
puts "lef: [expr {[llength $bands] - $closed}] of [llength $bands] reserved spans open"
if {$closed > 0} {
  fail "$closed reserved spans blocked"
}

# Check that nothing else is open
set stray 0
foreach die_rect $die_rects {
  lassign $die_rect x0 y0 x1 y1
  for {set bottom $y0} {$bottom < $y1} {incr bottom $bin_height} {
    set slice [list $x0 $bottom $x1 [expr {min($y1, $bottom + $bin_height)}]]
    foreach piece [subtract $slice [near $metal5_bins $slice]] {
      if {[llength [subtract $piece [near $band_bins $piece]]] > 0} {
        incr stray
        if {$stray <= 10} {
          fail "$yield_reserved_layer is open at $piece, off every reserved band"
        }
      }
    }
  }
}
puts "lef: $stray openings on $yield_reserved_layer off the reserved bands"

# Check that every Metal5 shape is blocked
set uncovered 0
set shapes [expr {[dict exists $def_shapes $yield_reserved_layer] ? [dict get $def_shapes $yield_reserved_layer] : {}}]
set pin_rects {}
if {[dict exists $pin_shapes $yield_reserved_layer]} {
  foreach shape [dict get $pin_shapes $yield_reserved_layer] {
    lappend pin_rects [lrange $shape 1 end]
  }
}
set done 0
foreach shape $shapes {
  set rect [lrange $shape 1 end]
  if {[llength [subtract $rect [concat [near $metal5_bins $rect] $pin_rects]]] > 0} {
    incr uncovered
    if {$uncovered <= 10} {
      fail "$yield_reserved_layer shape of [lindex $shape 0] at $rect is not blocked"
    }
  }
  incr done
  if {$done % 100000 == 0} {
    puts "lef: $done of [llength $shapes] $yield_reserved_layer shapes checked"
  }
}
puts "lef: [expr {[llength $shapes] - $uncovered}] of [llength $shapes] $yield_reserved_layer shapes of the DEF blocked"

if {$failures > 0} {
  puts "lef: FAIL $failures faults"
  exit 1
}
puts "lef: PASS"
