# Scan chain description against the netlist and the shift simulation

# Usage: tclsh scripts/check_scan_chains.tcl CHAINS NETLIST SIMULATION_LOG
lassign $argv chain_file netlist sim_log
if {$sim_log eq ""} {
  puts "scan: give the chain description, the netlist and the scan shift log"
  exit 1
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "scan: FAIL $message"
}

proc plain {name} {
  return [string map {\\ ""} [string trim $name]]
}

# Read the description
set chains [dict create]
set handle [open $chain_file r]
set chain ""
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain clock length scan_in scan_out]} {
    dict set chains $chain [dict create clock $clock length $length scan_in $scan_in scan_out $scan_out flops {}]
  } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> flop]} {
    dict with chains $chain {
      lappend flops $flop
    }
  } else {
    puts "scan: FAIL unread line in $chain_file: $line"
    exit 1
  }
}
close $handle
puts "scan: [dict size $chains] chains in $chain_file"

# Read the netlist's instances
# Cell names tell the roles: flops with a scan input, buffers, delay cells
# and inverters that a scan path or a clock may pass, and clock gates.
set scan_loads [dict create]
set path_loads [dict create]
set drivers [dict create]
set pins [dict create]
set kinds [dict create]
set handle [open $netlist r]
set statement ""
while {[gets $handle line] >= 0} {
  append statement $line " "
  if {![string match "*;*" $line]} {
    continue
  }
  if {[regexp {^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*;\s*$} $statement -> cell instance body] && $cell ni {module input output inout wire assign}} {
    set instance [plain $instance]
    set connections [dict create]
    foreach {whole pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)} $body] {
      dict set connections $pin [plain $net]
    }
    if {[dict exists $connections SCD]} {
      dict set kinds $instance flop
      dict set scan_loads [dict get $connections SCD] $instance
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $cell -> kind]} {
      dict set kinds $instance [expr {$kind eq "inv" ? "inverter" : "buffer"}]
      if {[dict exists $connections A]} {
        dict lappend path_loads [dict get $connections A] $instance
      }
    } elseif {[regexp {^sg13g2_\w*lgcp} $cell]} {
      dict set kinds $instance gate
    }
    foreach output {X Y Q GCLK} {
      if {[dict exists $connections $output]} {
        dict set drivers [dict get $connections $output] $instance
      }
    }
    if {[dict exists $kinds $instance]} {
      dict set pins $instance $connections
    }
  } elseif {[regexp {^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;} $statement -> target source]} {
    dict lappend path_loads [plain $source] "=[plain $target]"
  }
  set statement ""
}
close $handle
puts "scan: [dict size $scan_loads] scan inputs wired in $netlist"

# Follow a net to the next scan input or port
# Returns the flop or port reached and whether the path inverts.
proc follow {net} {
  global scan_loads path_loads kinds pins
  set queue [list [list $net 0]]
  set found {}
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[string match {scan_out\[*} $net]} {
      lappend found [list port $net $inverted]
    }
    if {[dict exists $scan_loads $net]} {
      lappend found [list flop [dict get $scan_loads $net] $inverted]
    }
    if {![dict exists $path_loads $net]} {
      continue
    }
    foreach load [dict get $path_loads $net] {
      if {[string index $load 0] eq "="} {
        lappend queue [list [string range $load 1 end] $inverted]
        continue
      }
      set connections [dict get $pins $load]
      set flip [expr {[dict get $kinds $load] eq "inverter"}]
      foreach output {X Y} {
        if {[dict exists $connections $output]} {
          lappend queue [list [dict get $connections $output] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $found
}

# Find the clock port of a flop
# The trace goes back through buffers, inverters and clock gates.
proc clock_port {flop} {
  global drivers kinds pins
  set net [dict get $pins $flop CLK]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {![dict exists $drivers $net]} {
      return $net
    }
    set driver [dict get $drivers $net]
    if {![dict exists $kinds $driver]} {
      return ""
    }
    set connections [dict get $pins $driver]
    switch [dict get $kinds $driver] {
      buffer - inverter { set net [dict get $connections A] }
      gate { set net [dict get $connections CLK] }
      default { return "" }
    }
  }
  return ""
}

# Trace each chain and compare
# Each chain must be wired flop by flop as described, on the clock it names.
dict for {chain entry} $chains {
  dict with entry {}
  set traced {}
  set inverted 0
  set net $scan_in
  set end ""
  while {1} {
    set next [follow $net]
    if {[llength $next] != 1} {
      set end "[llength $next] scan inputs and ports after [llength $traced] flops"
      break
    }
    lassign [lindex $next 0] kind target flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      set end $target
      break
    }
    lappend traced $target
    if {[llength $traced] > [llength $flops] + 10} {
      set end "no scan output after [llength $traced] flops"
      break
    }
    set net [dict get $pins $target Q]
  }
  set clocks {}
  foreach flop $traced {
    lappend clocks [clock_port $flop]
  }
  set clocks [lsort -unique $clocks]
  set problems {}
  if {$end ne $scan_out} {
    lappend problems "ends at $end, not $scan_out"
  }
  if {[llength $flops] != $length} {
    lappend problems "lists [llength $flops] flops under a length of $length"
  }
  if {$traced ne $flops} {
    set index 0
    while {[lindex $traced $index] eq [lindex $flops $index]} {
      incr index
    }
    lappend problems "wired [llength $traced] flops, the order differs from flop [expr {$index + 1}] ([lindex $flops $index] listed, [lindex $traced $index] wired)"
  }
  if {$clocks ne [list $clock]} {
    lappend problems "clocked from [join $clocks {, }], not $clock"
  }
  if {$inverted} {
    lappend problems "inverts between its ports"
  }
  if {[llength $problems] > 0} {
    fail "chain $chain [join $problems {; }]"
  } else {
    puts "scan: chain $chain from $scan_in to $scan_out on $clock, $length flops as wired"
  }
}

# Count the spare flops
# Every spare flop of the netlist must lie on a chain, so that a flop that a
# metal-only change takes into use keeps its scan path.
set spare_flops {}
dict for {instance kind} $kinds {
  if {$kind eq "flop" && [string match g_spare* $instance]} {
    lappend spare_flops $instance
  }
}
set chained [dict create]
dict for {chain entry} $chains {
  foreach flop [dict get $entry flops] {
    if {[string match g_spare* $flop]} {
      dict incr chained $flop
    }
  }
}
set unchained 0
foreach flop $spare_flops {
  if {![dict exists $chained $flop]} {
    incr unchained
    fail "spare flop $flop is on no chain"
  }
}
if {[llength $spare_flops] == 0} {
  fail "no spare flop with a scan input in $netlist"
}
puts "scan: [llength $spare_flops] flops with spare names in $netlist, taken ones included, [dict size $chained] of them on chains"

# Read the simulation's report
# The simulation must have read this description and shifted every chain at
# its length, after the netlist and the description were written.
if {![file exists $sim_log]} {
  fail "no scan shift log $sim_log"
} elseif {[file mtime $sim_log] < max([file mtime $netlist], [file mtime $chain_file])} {
  fail "$sim_log is older than the netlist or the description"
} else {
  set handle [open $sim_log r]
  set read_from ""
  set passed [dict create]
  set summary ""
  while {[gets $handle line] >= 0} {
    regexp {^scan: \d+ chains read from (\S+)} $line -> read_from
    if {[regexp {^scan: chain\s+(\d+) on (\S+), length (\d+): pass} $line -> chain clock length]} {
      dict set passed $chain [list $clock $length]
    }
    regexp {^(\d+) passed, (\d+) failed$} $line summary
  }
  close $handle
  if {[file normalize $read_from] ne [file normalize $chain_file]} {
    fail "the simulation read '$read_from', not $chain_file"
  }
  if {$summary ne "[dict size $chains] passed, 0 failed"} {
    fail "the simulation reports '$summary' for [dict size $chains] chains"
  }
  dict for {chain entry} $chains {
    set expected [list [dict get $entry clock] [dict get $entry length]]
    if {![dict exists $passed $chain]} {
      fail "chain $chain did not pass the simulation"
    } elseif {[dict get $passed $chain] ne $expected} {
      fail "chain $chain shifted as [dict get $passed $chain], described as $expected"
    }
  }
  puts "scan: $sim_log shifted [dict size $passed] chains from $read_from"
}

if {$failures > 0 || [dict size $chains] == 0} {
  puts "scan: FAIL $failures faults"
  exit 1
}
puts "scan: PASS"
