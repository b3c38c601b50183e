# Parasitics against the netlist

# Usage: tclsh scripts/check_spef.tcl NETLIST SPEF...
lassign $argv netlist
set spefs [lrange $argv 1 end]
if {$netlist eq "" || [llength $spefs] == 0} {
  puts "spef: give the netlist and one or more parasitics files"
  exit 1
}

# Read the declared nets
# Ports and wires are declared one a line, a bus with its range.
proc plain {name} {
  return [string map {\\ ""} [string trim $name]]
}
set nets [dict create]
set handle [open $netlist r]
set module_count 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr module_count
  }
  if {![regexp {^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+ |\S+)\s*;} $line -> kind range high low name]} {
    continue
  }
  set name [plain $name]
  if {$range eq ""} {
    dict set nets $name $kind
    continue
  }
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    dict set nets "$name\[$bit\]" $kind
  }
}
close $handle
if {$module_count != 1 || [dict size $nets] == 0} {
  puts "spef: FAIL $netlist holds $module_count modules and [dict size $nets] nets, one flat module was expected"
  exit 1
}
puts "spef: [dict size $nets] nets declared in $netlist"

# Count the pins of a set of nets in the instances
# A net with one pin has no wire, so no file can describe it.
proc pin_counts {netlist names} {
  set counts [dict create]
  foreach name $names {
    dict set counts $name 0
  }
  set handle [open $netlist r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout|wire|module)\s} $line]} {
      continue
    }
    foreach token [regexp -all -inline {\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?} $line] {
      set token [plain $token]
      if {[dict exists $counts $token]} {
        dict incr counts $token
      }
    }
  }
  close $handle
  return $counts
}

# Check each parasitics file
# Every declared net needs a D_NET, names compared without their escapes.
set failed 0
foreach spef $spefs {
  set names [dict create]
  set described [dict create]
  set handle [open $spef r]
  set lines 0
  while {[gets $handle line] >= 0} {
    incr lines
    if {$lines % 2000000 == 0} {
      puts "spef: $lines lines of $spef read"
    }
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set described [plain $name] 1
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names "*$index" $name
    }
  }
  close $handle
  set absent {}
  dict for {name kind} $nets {
    if {![dict exists $described $name]} {
      lappend absent $name
    }
  }
  set missing {}
  set single 0
  if {[llength $absent] > 0} {
    dict for {name count} [pin_counts $netlist $absent] {
      if {$count == 1 && [dict get $nets $name] eq "wire"} {
        incr single
      } else {
        lappend missing "[dict get $nets $name] $name with $count pins"
      }
    }
  }
  puts "spef: $spef describes [dict size $described] nets, $single nets with one pin and no wire are absent,\
 [llength $missing] other nets of the netlist missing"
  if {[llength $missing] > 0} {
    puts "spef: FAIL [llength $missing] nets of the netlist have no parasitics in $spef"
    foreach entry [lrange $missing 0 19] {
      puts "  $entry"
    }
    set failed 1
  }
}

if {$failed} {
  puts "spef: FAIL"
  exit 1
}
puts "spef: PASS"
