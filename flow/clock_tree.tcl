# Merger clock tree measures, shared by the tree stage and the routed-design repair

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
    error "clock_tree: $clock has no register with a clock arrival at $scene"
  }
  return [expr {$total / $count}]
}

# Cluster buffers of a clock, which drive only its register clock pins
# Returns those behind clock gates and the others, each ordered along x, so
# that every n-th entry spreads over the die.
proc cts_cluster_buffers {clock} {
  global block cts_buffers cts_leaf_buffer
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $cts_leaf_buffer || [$master getName] ni $cts_buffers} {
      continue
    }
    set registers {}
    set others 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isBlock] && [yield_pin_role $iterm] eq "register"} {
        lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        incr others
      }
    }
    if {[llength $registers] == 0 || $others > 0} {
      continue
    }
    set clocks [lmap object [get_property [get_pins [lindex $registers 0]] clocks] {get_name $object}]
    if {$clock in $clocks} {
      lassign [$inst getLocation] x y
      lappend buffers [list [cts_behind_gate $inst] $x $inst]
    }
  }
  set gated {}
  set free {}
  foreach entry [lsort -integer -index 1 $buffers] {
    if {[lindex $entry 0]} {
      lappend gated [lindex $entry 2]
    } else {
      lappend free [lindex $entry 2]
    }
  }
  return [list $gated $free]
}

# Tell whether a tree buffer is clocked through a clock gate
proc cts_behind_gate {inst} {
  for {set level 0} {$level < 20} {incr level} {
    set driver [[[$inst findITerm A] getNet] getFirstDriverInst]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
      return 1
    }
    if {[$driver findITerm A] eq "NULL"} {
      return 0
    }
    set inst $driver
  }
  return 0
}
