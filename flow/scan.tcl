# Scan insertion

# Find the clock port behind a clock net
# The trace passes clock gates, buffers and inverters; a net that reaches no
# port gives an empty name.
proc scan_clock_root {net} {
  global scan_roots
  if {[info exists scan_roots($net)]} {
    return $scan_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set inst [$net getFirstDriverInst]
    if {$inst ne "NULL"} {
      set master [$inst getMaster]
      set through ""
      if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
        set through [$inst findITerm CLK]
      } elseif {![$master isSequential]} {
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
        if {[llength $inputs] == 1} {
          set through [lindex $inputs 0]
        }
      }
      if {$through ne "" && [$through getNet] ne "NULL"} {
        set root [scan_clock_root [$through getNet]]
      }
    }
  }
  set scan_roots($net) $root
  return $root
}

# Give a port a net of its own
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap flops for scan flops
# Runs after the floorplan and before the power grid. Every scan enable and
# clock gate test enable is tied to scan_en.
proc scan_substitute {} {
  global scan_pairs scan_clock_gate
  set block [ord::get_db_block]
  set twin [dict create {*}$scan_pairs]
  set enable [scan_port_net scan_en]
  set flops {}
  set gates 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twin $name]} {
      lappend flops $inst
    } elseif {$name eq $scan_clock_gate} {
      set test [$inst findITerm SCE]
      if {[$test getNet] ne $enable} {
        $test disconnect
        $test connect $enable
      }
      incr gates
    }
  }

  # Rebuild each flop on its twin
  # The scan twin has more pins than the flop, which swapMaster refuses, so
  # the instance is made again under its own name with the same connections.
  foreach inst $flops {
    set name [$inst getName]
    set master [[ord::get_db] findMaster [dict get $twin [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
  }
  puts "scan: [llength $flops] flops swapped for scan flops, $gates clock gates tested by scan_en"
}

# Whether a flop's data after reset is known
# Walks the D input's fan-in through logic, up to a depth and a count of
# cells, and fails where it meets a flop without a reset, a macro output or
# the walk's limits. Such a flop can hold an unknown value after reset.
proc scan_known_after_reset {inst no_reset} {
  set queue [list [list [[$inst findITerm D] getNet] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 400 || $depth > 12} {
      return 0
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [dict exists $no_reset $cell]} {
        return 0
      }
      if {[$master isSequential]} {
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 1
}

# Tell whether a flop may end a chain
proc scan_end_ready {inst first_stage unreset no_reset} {
  if {[dict exists $first_stage $inst] || [dict exists $unreset $inst]} {
    return 0
  }
  return [scan_known_after_reset $inst $no_reset]
}

# Stitch the chains by location
# Runs after the first global placement. Each domain's flops are ordered along
# strips of scan_strip_rows rows, east and west in turn, and cut into equal
# chains. No chain ends on a synchronizer's first stage, which is found by name
# or by a D input that a port, a constant or a flop of another clock drives.
# The flops of a bank street (scan_street_boxes) all take the strip of the
# street's middle row. A street opens only to the west, so a chain that ran
# through it strip by strip would cross its mouth twice for every strip, on
# the tracks that the banks' buses need; this way a chain enters and leaves
# each street once.
proc scan_stitch {} {
  global scan_pairs scan_chains scan_sync_pattern scan_strip_rows build_dir scan_street_boxes
  global scan_roots
  array unset scan_roots
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set strip [expr {$scan_strip_rows * [$site getHeight]}]
  set scan_masters [dict values [dict create {*}$scan_pairs]]

  # Sort the scan flops by clock
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [scan_clock_root $clock_net]}]
    if {![dict exists $scan_chains $root]} {
      error "scan: [$inst getName] is clocked from '$root', which has no chains"
    }
    dict set domain_of $inst $root
  }

  # Mark the synchronizers' first stages
  set first_stage [dict create]
  dict for {inst root} $domain_of {
    set mark [string match $scan_sync_pattern [$inst getName]]
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      set mark 1
    } else {
      if {[llength [$data getBTerms]] > 0} {
        set mark 1
      }
      set driver [$data getFirstDriverInst]
      if {$driver ne "NULL"} {
        if {[string match "*tie*" [[$driver getMaster] getName]]} {
          set mark 1
        } elseif {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne $root} {
          set mark 1
        }
      }
    }
    if {$mark} {
      dict set first_stage $inst 1
    }
  }
  puts "scan: [dict size $first_stage] synchronizer first stages kept off chain ends"

  # Mark the flops without a reset, whose RESET_B a tie cell holds
  set unreset [dict create]
  dict for {inst root} $domain_of {
    set clear [$inst findITerm RESET_B]
    set net [expr {$clear eq "NULL" ? "NULL" : [$clear getNet]}]
    if {$net eq "NULL"} {
      dict set unreset $inst 1
      continue
    }
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && [string match "*tie*" [[$driver getMaster] getName]]} {
      dict set unreset $inst 1
    }
  }
  puts "scan: [dict size $unreset] flops without a reset kept off chain ends"
  set no_reset $unreset

  # Keep flops that drive a port off the ends too, so no two ports share a net
  set port_flops 0
  dict for {inst root} $domain_of {
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [llength [$q getBTerms]] > 0 && ![dict exists $unreset $inst]} {
      dict set unreset $inst 1
      incr port_flops
    }
  }
  puts "scan: $port_flops flops that drive ports kept off chain ends"

  # Order and cut each domain
  set chain 0
  set report [open $build_dir/scan_chains.txt w]
  foreach {root count} $scan_chains {
    set points {}
    dict for {inst clock} $domain_of {
      if {$clock ne $root} {
        continue
      }
      lassign [$inst getLocation] x y
      set band [expr {$y / $strip}]
      foreach box $scan_street_boxes {
        lassign $box street_x0 street_y0 street_x1 street_y1
        if {$x >= $street_x0 && $x < $street_x1 && $y >= $street_y0 && $y < $street_y1} {
          set band [expr {($street_y0 + $street_y1) / 2 / $strip}]
          break
        }
      }
      set key [expr {$band % 2 == 0 ? $x : -$x}]
      lappend points [list $band $key $inst]
    }
    set order {}
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
      lappend order [lindex $point 2]
    }
    set total [llength $order]
    if {$total < $count} {
      error "scan: $root has $total flops for $count chains"
    }

    # Give every piece a flop that may end it
    # A piece of the link band can hold only FIFO entries, record slices and
    # synchronizers, so it swaps its last flop for the nearest such flop of a
    # piece that has more than one.
    set ready {}
    set piece_of {}
    set ready_count [lrepeat $count 0]
    for {set piece 0} {$piece < $count} {incr piece} {
      for {set index [expr {$piece * $total / $count}]} {$index < ($piece + 1) * $total / $count} {incr index} {
        lappend piece_of $piece
        set flag [scan_end_ready [lindex $order $index] $first_stage $unreset $no_reset]
        lappend ready $flag
        if {$flag} {
          lset ready_count $piece [expr {[lindex $ready_count $piece] + 1}]
        }
      }
    }
    for {set piece 0} {$piece < $count} {incr piece} {
      if {[lindex $ready_count $piece] > 0} {
        continue
      }
      set last [expr {($piece + 1) * $total / $count - 1}]
      set found -1
      for {set distance 1} {$distance < $total && $found < 0} {incr distance} {
        foreach index [list [expr {$last + $distance}] [expr {$last - $distance}]] {
          if {$index >= 0 && $index < $total && [lindex $ready $index] &&
              [lindex $ready_count [lindex $piece_of $index]] > 1} {
            set found $index
            break
          }
        }
      }
      if {$found < 0} {
        error "scan: chain $piece of $root holds no flop with a reset that is no first stage and loads known data"
      }
      set donor [lindex $piece_of $found]
      set moved [lindex $order $found]
      lset order $found [lindex $order $last]
      lset order $last $moved
      lset ready $found 0
      lset ready $last 1
      lset ready_count $donor [expr {[lindex $ready_count $donor] - 1}]
      lset ready_count $piece 1
      puts "scan: piece $piece of $root ends on [$moved getName], borrowed from piece $donor"
    }

    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
      set end [expr {($piece + 1) * $total / $count}]
      set members [lrange $order $start [expr {$end - 1}]]
      set start $end

      # End on a flop with a reset that is no first stage
      # A chain's last flop drives scan_out, which must be known after reset,
      # so its data must not come from flops without a reset either (run
      # close1 ended a chain on an aligner register loaded from FIFO entries).
      set last [expr {[llength $members] - 1}]
      set spot $last
      while {$spot > 0 && ![scan_end_ready [lindex $members $spot] $first_stage $unreset $no_reset]} {
        incr spot -1
      }
      set keep [lindex $members $spot]
      if {![scan_end_ready $keep $first_stage $unreset $no_reset]} {
        error "scan: chain $chain holds no flop with a reset that is no first stage and loads known data"
      }
      if {$spot != $last} {
        set members [lreplace $members $spot $spot]
        lappend members $keep
      }

      # Connect the chain
      set previous [scan_port_net "scan_in\[$chain\]"]
      foreach inst $members {
        set input [$inst findITerm SCD]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
          $output connect $previous
        }
      }
      set port [$block findBTerm "scan_out\[$chain\]"]
      set old [$port getNet]
      if {$old ne "NULL"} {
        $port disconnect
        scan_remove_constant $old
      }
      $port connect $previous
      puts $report "chain $chain $root [llength $members]"
      foreach inst $members {
        puts $report "  [$inst getName]"
      }
      incr chain
    }
    puts "scan: $root in $count chains of [expr {$total / $count}] to [expr {($total + $count - 1) / $count}] flops"
  }
  close $report
  puts "scan: $chain chains stitched, order in $build_dir/scan_chains.txt"
}

# Remove a constant driver left without loads
# The RTL ties each scan output low, and synthesis may buffer that constant on
# its way to the port. Once the port is stitched to its chain, the buffers and
# the tie cell drive nothing, and a net that keeps the port's name would drive
# the port a second time, so the whole cone goes.
proc scan_remove_constant {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[string match "*tie*" $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match "*buf*" $master] || [string match "*inv*" $master]} {
      set source [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$source ne "NULL"} {
        scan_remove_constant $source
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
