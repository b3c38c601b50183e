# Spare cell reach check

source flow/settings.tcl
set layout $build_dir/final/$design.def
if {[info exists ::env(DEF)]} {
  set layout $::env(DEF)
}
set failures {}
proc finish {} {
  global failures
  if {[llength $failures] > 0} {
    puts "check-spares: FAIL [join $failures {; }]"
    exit 1
  }
  puts "check-spares: PASS"
  exit 0
}

# Read the groups that the RTL instantiates
# Each generate loop of the top names a group block, its count parameter and
# whether the group holds flops; the package gives the counts and the group
# module the flops in a flop group.
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
set expected_groups {}
set expected_flops {}
if {[catch {
  set top [read_text rtl/merger.sv]
  set package [read_text rtl/merger_pkg.sv]
  set group_module [read_text rtl/merger_spare_group.sv]
  if {![regexp {parameter\s+int\s+FLOP_COUNT\s*=\s*([0-9]+)} $group_module -> flop_count]} {
    error "rtl/merger_spare_group.sv gives no FLOP_COUNT"
  }
  set loops [regexp -all -inline \
    {for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(g_spare\w*)\s+merger_spare_group\s*#\s*\(\s*\.FLOPS\s*\(\s*1'b([01])\s*\)\s*\)\s*u_group} \
    $top]
  if {[llength $loops] == 0} {
    error "rtl/merger.sv instantiates no merger_spare_group in a generate loop"
  }
  foreach {all index count_name block flops} $loops {
    if {![regexp "localparam\\s+int\\s+$count_name\\s*=\\s*(\[0-9\]+)\\s*;" $package -> count]} {
      error "rtl/merger_pkg.sv gives no $count_name"
    }
    puts "check-spares: RTL has $count groups $block\[0..[expr {$count - 1}]\][expr {$flops ? " with $flop_count flops each" : ""}]"
    for {set g 0} {$g < $count} {incr g} {
      lappend expected_groups "$block\[$g\]"
      if {$flops} {
        for {set f 0} {$f < $flop_count} {incr f} {
          lappend expected_flops "$block\[$g\].u_group.g_flops.g_flop\[$f\].u_flop"
        }
      }
    }
  }
} message]} {
  lappend failures "the RTL's spare groups cannot be read: $message"
  finish
}
puts "check-spares: [llength $expected_groups] groups and [llength $expected_flops] spare flops expected"

# Read the layout
puts "check-spares: $layout"
if {![file readable $layout]} {
  lappend failures "$layout cannot be read"
  finish
}
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $layout
} message]} {
  lappend failures "$layout cannot be read: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  lappend failures "$layout holds no design"
  finish
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Tell whether a pin hangs on a tie cell of its spare group
proc on_tie {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set name [string map {\\ {}} [[$driver getInst] getName]]
      return [expr {[string first "$group.u_group." $name] == 0 && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
    }
  }
  return 0
}

# Tell whether a spare is still free
# A gate is free while every signal input hangs on its group's ties and its
# output drives nothing, a flop while its data hangs on the tie. A change
# that takes a spare makes it a cell of the function.
proc spare_free {inst group} {
  set master [$inst getMaster]
  if {[string match sg13g2_tie* [$master getName]]} {
    return 1
  }
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    return [on_tie [$inst findITerm D] $group]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal] && ![on_tie $iterm $group]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Find the clock port behind a clock pin
# The trace goes back through buffers, inverters and clock gates.
proc clock_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists ::clock_net([$net getName])]} {
      return $::clock_net([$net getName])
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc register_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set clock [clock_of $net]
  set ::clock_net([$net getName]) $clock
  return $clock
}

# Sort the instances
# Spare cells are the free cells of a group; fill, decap and antenna cells
# are left out of the measure, and taken spares are measured as cells of the
# function.
set spare_bucket 50.0
set flop_bucket 150.0
set groups [dict create]
set spare_names [dict create]
set spare_count 0
set flop_count_found 0
set unplaced_spares 0
set taken {}
set measured {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set is_register [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
  if {[regexp {^(g_spare\w*\[[0-9]+\])\.u_group\.} $name -> group]} {
    if {![$inst isPlaced]} {
      incr unplaced_spares
      continue
    }
    dict set groups $group 1
    dict set spare_names $name 1
    if {[string match *.g_flops.u_gate.u_cell $name]} {
      # the group's clock gate serves its flops
      continue
    }
    if {[spare_free $inst $group]} {
      incr spare_count
      lappend spare_points([expr {int(floor($x / $spare_bucket))}],[expr {int(floor($y / $spare_bucket))}]) [list $x $y]
      if {[regexp {\.g_flops\.g_flop\[[0-9]+\]\.u_flop$} $name] && $is_register} {
        incr flop_count_found
        lappend flop_points([expr {int(floor($x / $flop_bucket))}],[expr {int(floor($y / $flop_bucket))}]) [list $x $y]
        set clock [register_clock $inst]
        lappend clock_flop_points($clock,[expr {int(floor($x / $flop_bucket))}],[expr {int(floor($y / $flop_bucket))}]) [list $x $y]
      }
      continue
    }
    lappend taken $name
  }
  if {![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} ||
      [string match -nocase *fill* [$master getName]] || [string match -nocase *decap* [$master getName]] ||
      [string match -nocase *antenna* [$master getName]]} {
    continue
  }
  lappend measured [list $x $y $name]
  if {$is_register} {
    lappend registers [list $x $y $name [register_clock $inst]]
  }
}
puts [format "check-spares: %d cells measured, %d spare groups, %d free spare cells, %d free spare flops" \
  [llength $measured] [dict size $groups] $spare_count $flop_count_found]
foreach name $taken {
  puts "check-spares: taken by a change, measured as a cell: $name"
}

# Check that every group of the RTL is there
set missing [lmap group $expected_groups {expr {[dict exists $groups $group] ? [continue] : $group}}]
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] spare groups missing ([join [lrange $missing 0 4] {, }])"
}
set missing [lmap flop $expected_flops {expr {[dict exists $spare_names $flop] ? [continue] : $flop}}]
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] spare flops missing ([join [lrange $missing 0 4] {, }])"
}
if {$unplaced_spares > 0} {
  lappend failures "$unplaced_spares spare cells unplaced"
}
if {$spare_count == 0} {
  lappend failures "no free spare cell found"
}
if {$flop_count_found == 0} {
  lappend failures "no free spare flop found"
}
if {[llength $measured] == 0} {
  lappend failures "no placed cell to measure"
}
if {$spare_count == 0 || $flop_count_found == 0 || [llength $measured] == 0} {
  finish
}

# Nearest point of a bucket grid
# Rings of buckets are searched outward until no nearer point can lie in
# the next ring.
proc nearest {grid size x y} {
  upvar #0 $grid buckets
  set bx [expr {int(floor($x / $size))}]
  set by [expr {int(floor($y / $size))}]
  set best 1e12
  for {set ring 0} {$ring < 100 && ($ring - 1) * $size <= $best} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set step [expr {abs($dx) == $ring ? 1 : max(1, 2 * $ring)}]
      for {set dy -$ring} {$dy <= $ring} {incr dy $step} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![info exists buckets($key)]} {
          continue
        }
        foreach point $buckets($key) {
          set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
    }
  }
  return $best
}

# Measure the registers of each clock against that clock's free spare flops
# A spare flop on another clock's chain and tree cannot serve them. These
# figures are reported for the next change, which states the reach that it
# uses; the limits above hold for spares of either clock.
foreach clock [lsort -unique [lmap register $registers {lindex $register 3}]] {
  if {$clock eq ""} {
    continue
  }
  array unset per_clock
  foreach key [array names clock_flop_points "$clock,*"] {
    set per_clock([string range $key [string length "$clock,"] end]) $clock_flop_points($key)
  }
  set count 0
  set worst -1.0
  set worst_name ""
  set beyond {300 0 440 0}
  foreach register $registers {
    lassign $register x y name register_clock
    if {$register_clock ne $clock} {
      continue
    }
    incr count
    if {[array size per_clock] == 0} {
      continue
    }
    set distance [nearest per_clock $flop_bucket $x $y]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [format "%s at (%.1f, %.1f)" $name $x $y]
    }
    foreach limit {300 440} {
      if {$distance > $limit} {
        dict incr beyond $limit
      }
    }
  }
  if {[array size per_clock] == 0} {
    puts "check-spares: $clock: $count registers, no free spare flop on $clock"
  } else {
    puts [format "check-spares: %s: %d registers, farthest from a free %s spare flop %.1f um, %s; %d beyond 300 um, %d beyond 440 um" \
      $clock $count $clock $worst $worst_name [dict get $beyond 300] [dict get $beyond 440]]
  }
}

# Measure every cell
foreach {kind grid size limit} [list "spare cell" spare_points $spare_bucket $spare_cell_reach \
                                     "spare flop" flop_points $flop_bucket $spare_flop_reach] {
  set worst -1.0
  set worst_cell ""
  set over {}
  foreach cell $measured {
    lassign $cell x y name
    set distance [nearest $grid $size $x $y]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $cell
    }
    if {$distance > $limit} {
      lappend over [list $distance $name]
    }
  }
  lassign $worst_cell x y name
  puts [format "check-spares: farthest from a %s %.1f um, %s at (%.1f, %.1f), limit %.0f um" \
    $kind $worst $name $x $y $limit]
  if {[llength $over] > 0} {
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
      puts [format "check-spares:   %s %.1f um from a %s" [lindex $entry 1] [lindex $entry 0] $kind]
    }
    lappend failures [format "%d cells farther than %.0f um from a %s, worst %s at %.1f um" \
      [llength $over] $limit $kind $name $worst]
  }
}

finish
