# Worst paths by clock

# Loads the final database with extracted wires and writes, for each clock,
# the ten worst setup paths at slow and hold paths at fast, with how much of
# each path is cells, wires and clock skew.
source flow/settings.tcl
set setup_input $::env(PATHS_DB)
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
rc_extract $::env(PATHS_REPORT).spef

# Early and late arrival of a rising clock edge at a pin
proc clock_arrival {pin scene side} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "worst_paths: no clock arrival at [get_full_name $pin]"
  }
  return [expr {$side eq "max" ? $early : $late}]
}

# Split a path's data delay into cells and wires
proc path_parts {path} {
  set cells 0.0
  set wires 0.0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 0]}]
      if {[get_property $pin direction] eq "input"} {
        set wires [expr {$wires + $step}]
      } else {
        set cells [expr {$cells + $step}]
      }
    }
    set previous [list $arrival $pin]
  }
  return [list $cells $wires]
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-8s %-5s %-4s %8s %8s %8s %8s  %s -> %s" clock check rank slack cells wires skew startpoint endpoint]
foreach clock {clk_core clk_link clk_ahb} {
  foreach {scene side check} {slow max setup fast min hold} {
    puts "worst_paths: $clock $check at $scene"
    set rank 0
    foreach path [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -sort_by_slack \
                    -group_path_count 10 -endpoint_path_count 1] {
      incr rank
      lassign [path_parts $path] cells wires
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set launch [get_property [lindex [get_property $path points] 0] arrival]
      set capture [clock_arrival [get_property $path endpoint_clock_pin] $scene $side]
      set skew [expr {$capture - $launch}]
      puts $report [format "%-8s %-5s %-4d %8.3f %8.3f %8.3f %8.3f  %s -> %s" $clock $check $rank \
        [get_property $path slack] $cells $wires $skew $start $end]
    }
    if {$rank == 0} {
      error "worst_paths: no $check path of $clock at $scene"
    }
  }
}
close $report
puts "worst_paths: wrote $::env(PATHS_REPORT)"
