# Clock tree report

# Run on its own, the script loads a saved stage (CLOCK_REPORT_DB, the final
# database by default) with the mode of CLOCK_REPORT_MODE, writes its lines
# to reports/clock_report_MODE.txt in the build folder and exits 1 when a
# target is missed. Sourced at the end of a stage, it reports on the loaded
# design and leaves the stage to go on.
set clock_report_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$clock_report_alone} {
  source flow/settings.tcl
  set setup_input $build_dir/6_final.odb
  if {[info exists ::env(CLOCK_REPORT_DB)]} {
    set setup_input $::env(CLOCK_REPORT_DB)
  }
  set ::clock_tree_built 1
  if {[info exists ::env(CLOCK_REPORT_MODE)] && $::env(CLOCK_REPORT_MODE) eq "shift"} {
    set sdc_files [list $::env(SHIFT_SDC_FILE)]
  }
  source flow/setup.tcl
  set_propagated_clock [all_clocks]

  # Extract a routed design for each corner, or estimate a placed one
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    file mkdir $build_dir/reports
    rc_extract $build_dir/reports/clock_report.spef
  } else {
    estimate_parasitics -placement
  }
}

# Targets
# A bank macro may be clocked at most report_bank_late after its earliest read
# capture flop and at most report_bank_early ahead of its latest one.
set report_core_skew 0.6
set report_insertion 3.0
set report_bank_late 0.35
set report_bank_early 1.5
set report_misses {}
set report_lines {}

# Print a report line and keep it for the report file
proc report_line {text} {
  global report_lines
  puts $text
  lappend report_lines $text
}

# Early and late arrival of a rising clock edge at a pin
proc report_clock_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Register clock pins of an instance, by their Liberty ports
proc report_register_clock_pins {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  set pins {}
  if {$cell eq "NULL" || $cell eq ""} {
    return $pins
  }
  foreach iterm [$inst getITerms] {
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port ne "NULL" && $port ne "" && [get_property $port is_register_clock] && [$iterm getNet] ne "NULL"} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Find the registers of each clock
# Register clock pins are counted; clock gates and macros are not sinks of the
# tree and are left out.
set block [ord::get_db_block]
set mode_name [expr {[info exists ::env(CLOCK_REPORT_MODE)] ? $::env(CLOCK_REPORT_MODE) : "func"}]
set report_file $build_dir/reports/clock_report_$mode_name.txt
if {$clock_report_alone} {
  file mkdir $build_dir/reports
  file delete $report_file
}
foreach clock [lmap clock_object [all_clocks] {get_name $clock_object}] {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend pins [get_full_name $pin]
    }
  }
  set register_pins($clock) $pins
}

# Measure skew and insertion delay at each corner
foreach scene {slow fast} {
  foreach clock [lmap clock_object [all_clocks] {get_name $clock_object}] {
    set lates {}
    set earlies {}
    foreach pin $register_pins($clock) {
      set arrival [report_clock_arrival $pin $scene $clock]
      if {[llength $arrival] == 2} {
        lappend earlies [lindex $arrival 0]
        lappend lates [lindex $arrival 1]
      }
    }
    if {[llength $lates] == 0} {
      lappend report_misses "$clock has no register with a clock arrival at $scene"
      continue
    }
    set low [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set skew [expr {$high - $low}]
    report_line [format "clock_report: %-5s %-5s %-8s %6d registers  insertion %.3f to %.3f ns (mean %.3f)  skew %.3f ns" \
      $mode_name $scene $clock [llength $lates] $low $high $mean $skew]
    if {$clock eq "clk_core" && $skew > $report_core_skew} {
      lappend report_misses [format "%s skew %.3f ns at %s is over %.1f ns" $clock $skew $scene $report_core_skew]
    }
    if {$scene eq "slow" && $high > $report_insertion} {
      lappend report_misses [format "%s insertion %.3f ns at %s is over %.1f ns" $clock $high $scene $report_insertion]
    }
  }
}

# Compare each bank macro's clock with its read capture flops
# A macro clock net without wire capacitance at a corner means that the
# corner has no parasitics, which is a miss.
foreach scene {slow fast} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set captures {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {![$load isInputSignal] || ![[$register getMaster] isSequential]} {
          continue
        }
        foreach pin [report_register_clock_pins $register] {
          lappend captures [lindex [report_clock_arrival $pin $scene clk_core] 1]
        }
      }
    }
    set macro_pins [report_register_clock_pins $inst]
    set macro_clocks {}
    foreach pin $macro_pins {
      lappend macro_clocks [lindex [report_clock_arrival $pin $scene clk_core] 1]
    }
    if {[llength $captures] == 0 || [llength $macro_clocks] == 0 || "" in $macro_clocks || "" in $captures} {
      lappend report_misses "[$inst getName] has no timed clock or capture flops at $scene"
      continue
    }
    with_output_to_variable net_text {report_net -scene $scene -digits 4 [lindex $macro_pins 0]}
    if {![regexp {Wire capacitance:\s+([-0-9.e]+)} $net_text -> wire_load] || $wire_load <= 0.0} {
      lappend report_misses "[$inst getName] clock net has no wire parasitics at $scene"
    }
    set earliest [tcl::mathfunc::min {*}$captures]
    set latest [tcl::mathfunc::max {*}$captures]
    set macro_late [tcl::mathfunc::max {*}$macro_clocks]
    set macro_early [tcl::mathfunc::min {*}$macro_clocks]
    set after [expr {$macro_late - $earliest}]
    set ahead [expr {$latest - $macro_early}]
    report_line [format "clock_report: %-5s %-5s %-34s macro %.3f ns  capture flops %.3f to %.3f ns  after the earliest %+.3f  ahead of the latest %+.3f" \
      $mode_name $scene [$inst getName] $macro_late $earliest $latest $after $ahead]
    if {$after > $report_bank_late} {
      lappend report_misses [format "%s clock at %s is %.3f ns after its earliest capture flop, over %.2f ns" \
        [$inst getName] $scene $after $report_bank_late]
    }
    if {$ahead > $report_bank_early} {
      lappend report_misses [format "%s clock at %s is %.3f ns ahead of its latest capture flop, over %.2f ns" \
        [$inst getName] $scene $ahead $report_bank_early]
    }
  }
}

# Read the clock pin slews where the constraints limit them
set clock_slew_limit ""
foreach sdc $sdc_files {
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> limit]} {
      set clock_slew_limit $limit
    }
  }
  close $handle
}
if {$clock_slew_limit ne ""} {
  set over 0
  foreach pin [get_pins -quiet -hierarchical * -filter "is_clock_network"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $clock_slew_limit} {
      incr over
      if {$over <= 10} {
        lappend report_misses [format "clock pin %s slew %.3f ns over %.3f ns" [get_full_name $pin] $slew $clock_slew_limit]
      }
    }
  }
  report_line "clock_report: $over clock tree pins over the $clock_slew_limit ns slew limit"
} else {
  report_line "clock_report: the constraints set no clock path slew limit"
}

# Report the misses
foreach miss $report_misses {
  report_line "clock_report: MISS $miss"
}
if {[llength $report_misses] == 0} {
  report_line "clock_report: PASS"
} elseif {$clock_report_alone} {
  report_line "clock_report: FAIL"
} else {
  report_line "clock_report: FAIL ([llength $report_misses] misses)"
}

# Write the report file of a run on its own
if {$clock_report_alone} {
  set handle [open $report_file w]
  puts $handle [join $report_lines "\n"]
  close $handle
  puts "clock_report: wrote $report_file"
  if {[llength $report_misses] > 0} {
    exit 1
  }
}
