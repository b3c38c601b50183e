# Timing model against the routed block

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set model $::env(CHECK_MODEL)
set spef $::env(CHECK_SPEF)
set tolerance_ns 0.005
set tolerance_share 0.01
set failures 0
puts "liberty: $model against $build_dir/6_final.odb and $spef, $corner corner"

# Read the model
# Each table's first value is kept, for its setup, hold and clock-to-output
# at zero slew and no load.
set templates [dict create scalar {0 0}]
set arcs [dict create]
set source [open $model r]
set pin ""
set template ""
set table ""
set line_number 0
while {[gets $source line] >= 0} {
  incr line_number
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    dict set templates $template {}
  } elseif {$template ne "" && [regexp {^\s*index_[12]\("([^,"]+)} $line -> first]} {
    dict lappend templates $template $first
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set template ""
  } elseif {$pin ne "" && [regexp {^\s*index_[12]} $line]} {
    error "liberty: line $line_number, a table with an index of its own is not read here"
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set early 0
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table table_template]} {
  } elseif {$table ne "" && [regexp {^\s*values\("([^,"]+)} $line -> value]} {
    set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
    switch $type {
      setup_rising { set kind setup }
      hold_rising { set kind hold }
      rising_edge { set kind [expr {$early ? "early" : "late"}] }
      default { set kind "" }
    }
    if {$kind ne ""} {
      if {![dict exists $templates $table_template]} {
        error "liberty: line $line_number uses template $table_template, which the model does not define"
      }
      set axes [dict get $templates $table_template]
      if {$kind in {setup hold}} {
        if {[lindex $axes 0] != 0 || [lindex $axes 1] != 0} {
          error "liberty: line $line_number, table $table_template does not start at zero slew"
        }
      } else {
        if {[lindex $axes 0] != 0} {
          error "liberty: line $line_number, table $table_template does not start at zero clock slew"
        }
      }
      dict set arcs [list $pin $kind $related $edge] $value
    }
    set table ""
  }
}
close $source
if {[dict size $arcs] == 0} {
  error "liberty: no setup, hold or clock-to-output table in $model"
}
puts "liberty: [dict size $arcs] table values read from the model"

# Time the final database at the corner
# The SDC is the one the model was written from. The model takes no clock
# uncertainty and times the reset inputs against their clocks without the
# SDC's maximum delay, so both are taken off here too.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb
read_spef $spef
set ::clock_tree_built 1
set port_environment 0
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
unset_path_exceptions -setup -from [all_inputs]

# Sort the ports
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs [get_full_name $port]
  }
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
puts "liberty: [llength $inputs] data inputs, [llength $outputs] outputs, clocks [join $clocks {, }]"

# Read one path's figure from static timing
# Setup and hold at a port count from the clock edge at the block's clock
# port, clock-to-output is the arrival at the port.
proc timed {kind clock edge port} {
  set period [get_property [get_clocks $clock] period]
  if {$kind in {setup hold}} {
    set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
      -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
      -path_delay [expr {$kind eq "late" ? "max" : "min"}] -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  switch $kind {
    setup { return [expr {$period - $slack}] }
    hold { return [expr {-$slack}] }
    default { return [get_property [lindex [get_property $path points] end] arrival] }
  }
}

# Compare one figure
proc compare {key value} {
  global arcs tolerance_ns tolerance_share failures compared worst
  lassign $key port kind clock edge
  if {![dict exists $arcs $key]} {
    if {$value ne ""} {
      incr failures
      puts [format "liberty: FAIL %s %s %s %s: timed %.4f ns, no value in the model" $port $kind $clock $edge $value]
    }
    return
  }
  set expected [dict get $arcs $key]
  dict unset arcs $key
  if {$value eq ""} {
    incr failures
    puts [format "liberty: FAIL %s %s %s %s: %.4f ns in the model, no timed path" $port $kind $clock $edge $expected]
    return
  }
  incr compared
  set difference [expr {abs($value - $expected)}]
  if {$difference > $worst} {
    set worst $difference
  }
  if {$difference > max($tolerance_ns, $tolerance_share * abs($value))} {
    incr failures
    puts [format "liberty: FAIL %s %s %s %s: %.4f ns in the model, %.4f ns timed" $port $kind $clock $edge $expected $value]
  }
}

# Compare setup and hold of the inputs, one clock at a time
set compared 0
set worst 0.0
foreach clock $clocks {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  foreach port $inputs {
    foreach kind {setup hold} {
      foreach edge {rise fall} {
        compare [list $port $kind $clock $edge] [timed $kind $clock $edge $port]
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $inputs]
  puts [format "liberty: inputs against %s, %d values compared so far, worst difference %.4f ns" $clock $compared $worst]
}

# Compare clock-to-output without derates, one clock at a time
# The model keeps the block's derates in its setup and hold but not in its
# delays, which the chip derates itself. The outputs carry no load of their
# own, which is where the model's tables start, since their first load is
# the port's own wire.
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -$kind 1.0
  }
}
foreach clock $clocks {
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port $outputs {
    foreach kind {late early} {
      foreach edge {rise fall} {
        compare [list $port $kind $clock $edge] [timed $kind $clock $edge $port]
      }
    }
  }
  unset_output_delay -clock $clock [get_ports $outputs]
  puts [format "liberty: outputs from %s, %d values compared so far, worst difference %.4f ns" $clock $compared $worst]
}

# Fail on model values that no port or clock was timed for
dict for {key value} $arcs {
  incr failures
  puts "liberty: FAIL [join $key { }]: in the model, but no such port and clock here"
}

# Verdict
puts [format "liberty: %d values compared within %.0f ps or %.0f%%, worst difference %.4f ns" $compared \
  [expr {$tolerance_ns * 1000}] [expr {$tolerance_share * 100}] $worst]
if {$failures > 0 || $compared == 0} {
  puts "liberty: FAIL $failures differences at the $corner corner"
  exit 1
}
puts "liberty: PASS at the $corner corner"
