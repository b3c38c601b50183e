# Yield rules in the database

if {[info exists ::env(PLATFORM_DIR)]} {
  source $::env(PLATFORM_DIR)/yield_rules.tcl
} else {
  source build/platform/yield_rules.tcl
}

# Die edges crossed by a horizontal line
# Returns the x intervals of the die at height y, so that the L-shaped
# outline's notch gets no blockage.
proc yield_die_spans {block y} {
  # Take the corners as a list, which some readers of the database give
  # directly and others as a vector
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  if {[catch {$points size} count]} {
    set corners $points
  } else {
    for {set i 0} {$i < $count} {incr i} {
      set point [$points get $i]
      lappend corners [list [$point x] [$point y]]
    }
  }
  set count [llength $corners]
  set crossings {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr {($i + 1) % $count}]] bx by
    if {$ax != $bx} {
      continue
    }
    if {$y >= min($ay, $by) && $y < max($ay, $by)} {
      lappend crossings $ax
    }
  }
  set spans {}
  foreach {left right} [lsort -integer $crossings] {
    lappend spans [list $left $right]
  }
  return $spans
}

# Subtract x intervals from a list of x intervals
proc yield_subtract_spans {spans cuts} {
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_left cut_right
    set kept {}
    foreach span $spans {
      lassign $span left right
      if {$cut_right <= $left || $cut_left >= $right} {
        lappend kept $span
        continue
      }
      if {$cut_left > $left} {
        lappend kept [list $left $cut_left]
      }
      if {$cut_right < $right} {
        lappend kept [list $cut_right $right]
      }
    }
    set spans $kept
  }
  return $spans
}

# Reserve every fourth Metal5 track outside the power straps
# Tracks are counted from the die's lower edge at the layer's pitch. Each
# reserved track gets a routing blockage one minimum wire wide along its
# free length, so the router keeps every shape, via pads included, a full
# spacing away and the chip can still run a wire there. Call it after pdngen
# with the phase fixed in the floorplan; the phase is also kept in the
# database for the conformance report.
proc yield_reserve_tracks {phase} {
  global yield_reserved_layer yield_reserved_period
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $yield_reserved_layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set origin [[$block getDieArea] yMin]
  set step [$layer getPitch]
  set count [expr {([[$block getDieArea] yMax] - $origin) / $step + 1}]

  # Collect the strap spans that cover a reserved track
  # A blockage stops one pitch short of a strap end to keep clear of it.
  set clearance [$layer getPitch]
  set straps [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set first [expr {int(ceil(double([$box yMin] - $half_width - $origin) / $step))}]
        set last [expr {int(floor(double([$box yMax] + $half_width - $origin) / $step))}]
        for {set track $first} {$track <= $last} {incr track} {
          dict lappend straps $track [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }

  set created 0
  for {set track 0} {$track < $count} {incr track} {
    if {($track - $phase) % $yield_reserved_period != 0} {
      continue
    }
    set y [expr {$origin + $track * $step}]
    set spans [yield_die_spans $block $y]
    if {[dict exists $straps $track]} {
      set spans [yield_subtract_spans $spans [dict get $straps $track]]
    }
    foreach span $spans {
      lassign $span left right
      odb::dbObstruction_create $block $layer $left [expr {$y - $half_width}] $right [expr {$y + $half_width}]
      incr created
    }
  }

  set property [odb::dbIntProperty_find $block yield_reserved_phase]
  if {$property eq "NULL" || $property eq ""} {
    odb::dbIntProperty_create $block yield_reserved_phase $phase
  } else {
    $property setValue $phase
  }
  puts "yield: $created blockages on reserved $yield_reserved_layer tracks, phase $phase of $yield_reserved_period"
}

# Role of an input pin in a clock tree
# Returns tree for a buffer or inverter input and a clock gate's clock pin,
# register for a register's clock pin, and other for anything else.
proc yield_pin_role {iterm} {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return other
  }
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return tree
  }
  set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
  if {$port eq "NULL" || $port eq ""} {
    return other
  }
  if {[get_property $port is_register_clock]} {
    return register
  }
  if {[get_property $port is_clock]} {
    return tree
  }
  return other
}

# Clock trunk nets from the clock sources
# Walks every clock from its source through buffers, inverters and clock
# gates. Returns the trunk nets and those of them that also clock a register.
proc yield_trunk_nets {} {
  set visited [dict create]
  set queue {}
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set term [$block findBTerm $name]
      if {$term eq "NULL"} {
        set term [$block findITerm $name]
      }
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend queue [$term getNet]
      }
    }
  }
  set trunks {}
  set mixed {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    set drives_tree 0
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set role [yield_pin_role $iterm]
      if {$role eq "register"} {
        set clocks_register 1
      } elseif {$role eq "tree"} {
        set drives_tree 1
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$drives_tree} {
      lappend trunks $net
      if {$clocks_register} {
        lappend mixed $net
      }
    }
  }
  return [list $trunks $mixed]
}

# Keep clock trunks on the trunk layers
# Trunks are marked as clock nets, and the global router's clock layer range
# does the rest, since it routes a clock net that clocks no register as a
# trunk. A trunk that also clocks a register would be routed as a leaf, so
# such nets are reported. Call it after the tree is built, before global
# routing.
proc yield_clock_trunks {} {
  global yield_trunk_layers yield_trunk_names
  lassign [yield_trunk_nets] trunks mixed
  set yield_trunk_names {}
  foreach net $trunks {
    $net setSigType CLOCK
    lappend yield_trunk_names [$net getName]
  }
  set_routing_layers -clock [lindex $yield_trunk_layers 0]-[lindex $yield_trunk_layers end]
  puts "yield: [llength $trunks] clock trunk nets on [join $yield_trunk_layers -]"
  if {[llength $mixed] > 0} {
    set names {}
    foreach net [lrange $mixed 0 9] {
      lappend names [$net getName]
    }
    puts "yield: warning: [llength $mixed] trunk nets also clock registers: $names"
  }
}

# Route again the trunk nets that left Metal4 and Metal5
# Where pins crowd, detailed routing can reach a trunk pin over a short
# Metal3 step to a free Metal4 track. Each such net loses its wires and is
# routed again alone, first among the nets, which has found a way straight
# up so far. A shape off the trunk layers counts where it reaches past the
# cells of the net by more than a landing pad, as in the conformance report.
proc yield_trunks_off_layer {} {
  global yield_trunk_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set allowed [lmap name $yield_trunk_layers {$tech findLayer $name}]
  set nets {}
  lassign [yield_trunk_nets] trunks mixed
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set off 0
    while {!$off && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [$shape getTechLayer] in $allowed} {
          continue
        }
        set layer [$shape getTechLayer]
        set area [$layer getArea]
        if {$area > 1.0} {
          set area [expr {$area / double($dbu) / $dbu}]
        }
        set reach [expr {int($area / [$layer getWidth] * $dbu * $dbu)}]
        set inside 0
        foreach box $cells {
          if {[$shape xMin] >= [$box xMin] - $reach && [$shape yMin] >= [$box yMin] - $reach &&
              [$shape xMax] <= [$box xMax] + $reach && [$shape yMax] <= [$box yMax] + $reach} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set off 1
          break
        }
      }
    }
    if {$off} {
      lappend nets $net
    }
  }
  return $nets
}

# Mend the trunks, at most three rounds
# Returns how many trunk nets are still off the trunk layers.
proc yield_mend_trunks {drc_report} {
  for {set round 1} {$round <= 3} {incr round} {
    set nets [yield_trunks_off_layer]
    puts "yield: round $round, [llength $nets] trunk nets off [join $::yield_trunk_layers -]"
    if {[llength $nets] == 0} {
      return 0
    }
    set names [lmap net $nets {$net getName}]
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -first_nets $names -output_drc $drc_report
  }
  set nets [yield_trunks_off_layer]
  puts "yield: [llength $nets] trunk nets still off [join $::yield_trunk_layers -]"
  return [llength $nets]
}
