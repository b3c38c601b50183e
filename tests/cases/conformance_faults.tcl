# Conformance faults

# Break one yield rule in a copy of the routed database
# FAULT is trunk, padding, track or chip; FAULT_DB is the routed database and
# FAULT_COPY the broken copy. The conformance report must fail on the copy.
set fault $::env(FAULT)
set platform_dir build/platform
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
read_db $::env(FAULT_DB)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_sdc $::env(CONFORMANCE_SDC)
source [file join [file dirname [info script]] .. .. flow yield.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Run a trunk net 20 um along Metal3, clear of its cells
if {$fault eq "trunk"} {
  lassign [yield_trunk_nets] trunks mixed
  set net [lindex $trunks 0]
  set driver [[lindex [$net getITerms] 0] getBBox]
  set x [expr {[$driver xMax] + 10 * $dbu}]
  set y [expr {([$driver yMin] + [$driver yMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer Metal3] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 20 * $dbu}] $y
  $encoder end
  puts "fault: [$net getName] runs 20 um on Metal3"
}

# Move a listed cell's right neighbour against it
if {$fault eq "padding"} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set moved ""
  dict for {y cells} $rows {
    set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells]
    for {set i 0} {$i < [llength $cells] - 1} {incr i} {
      set cell [lindex $cells $i]
      if {[lsearch -exact $yield_padded_masters [[$cell getMaster] getName]] >= 0} {
        set neighbour [lindex $cells [expr {$i + 1}]]
        $neighbour setLocation [[$cell getBBox] xMax] [[$neighbour getBBox] yMin]
        set moved "[$neighbour getName] against [$cell getName]"
        break
      }
    }
    if {$moved ne ""} {
      break
    }
  }
  puts "fault: $moved"
}

# Lay a Metal5 wire of a signal net on a reserved track
if {$fault eq "track"} {
  set layer [$tech findLayer $yield_reserved_layer]
  set origin [[$block getDieArea] yMin]
  set step [$layer getPitch]
  set phase [[odb::dbIntProperty_find $block yield_reserved_phase] getValue]
  set core [$block getCoreArea]
  set track [expr {(([$core yMin] + [$core yMax]) / 2 - $origin) / $step}]
  set track [expr {$track - ($track - $phase) % $yield_reserved_period}]
  set y [expr {$origin + $track * $step}]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      break
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {[$core xMin] + 5 * $dbu}] $y
  $encoder addPoint [expr {[$core xMin] + 15 * $dbu}] $y
  $encoder end
  puts "fault: [$net getName] runs on the reserved $yield_reserved_layer track at y [expr {$y / double($dbu)}] um"
}

# Lay a signal wire, a supply strap and an obstruction on TopMetal2
if {$fault eq "chip"} {
  set layer [$tech findLayer TopMetal2]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 4}]
  set y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / 4}]
  set length [expr {20 * $dbu}]
  set width [$layer getWidth]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      break
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + $length}] $y
  $encoder end
  puts "fault: [$net getName] runs 20 um on TopMetal2"
  foreach supply [$block getNets] {
    if {[$supply isSpecial] && [llength [$supply getSWires]] > 0} {
      break
    }
  }
  set strap_y [expr {$y + 20 * $dbu}]
  odb::dbSBox_create [lindex [$supply getSWires] 0] $layer $x $strap_y [expr {$x + $length}] [expr {$strap_y + $width}] STRIPE
  puts "fault: [$supply getName] has a 20 um TopMetal2 strap"
  set obstruction_y [expr {$y + 40 * $dbu}]
  odb::dbObstruction_create $block $layer $x $obstruction_y [expr {$x + $length}] [expr {$obstruction_y + $length}]
  puts "fault: a 20 um square TopMetal2 obstruction"
}

write_db $::env(FAULT_COPY)
