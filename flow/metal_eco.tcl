# Merger metal-only change

source flow/settings.tcl
set ::clock_tree_built 1
set stage_start [clock seconds]

# Read the start and the change file names
set setup_input $build_dir/6_final.odb
if {[info exists ::env(METAL_ECO_START)] && $::env(METAL_ECO_START) ne ""} {
  set setup_input $::env(METAL_ECO_START)
}
if {![info exists ::env(METAL_ECO_CHANGE)] || ![file exists $::env(METAL_ECO_CHANGE)]} {
  error "metal_eco: METAL_ECO_CHANGE must name a change file"
}
set change_file $::env(METAL_ECO_CHANGE)

# Name the spare groups
# Flop groups are named by their clock.
set group_pattern {^(g_spare[^.]*\[[0-9]+\]\.u_group)\.(.+)$}
set flop_groups {clk_core g_spare_core clk_link g_spare_link}

source flow/setup.tcl
source flow/yield.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $build_dir/metal_eco
file mkdir $eco_dir/reports

# Remove the outputs of an earlier change
# The database is read first, so a start taken from this folder stays usable.
foreach output [list $design.odb $design.def $design.v spares.txt] {
  file delete -force $eco_dir/$output
}

# Drop the database's escapes from a name, as the change file writes it
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc has_prefix {name prefix} {
  return [expr {[string first $prefix $name] == 0}]
}

# Give the centre of an instance or a block pin, in microns
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc signal_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  return ""
}

# List the driving pins of a net, cell outputs and block inputs
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Tell whether a pin still hangs on a tie cell of its spare group
proc on_group_tie {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [net_drivers $net] {
    if {[$driver getTypeName] ne "dbITerm"} {
      return 0
    }
    set inst [$driver getInst]
    if {[has_prefix [plain_name [$inst getName]] $group.] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Tell whether a spare gate's enable still hangs on its group's first flop
# That flop, with its data tied low, holds the gate shut until a change
# gives the gate an enable of its own.
proc on_group_hold {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [net_drivers $net] {
    if {[$driver getTypeName] ne "dbITerm"} {
      return 0
    }
    if {[plain_name [[$driver getInst] getName]] eq "$group.g_flops.g_flop\[0\].u_flop" && [[$driver getMTerm] getName] eq "Q"} {
      return 1
    }
  }
  return 0
}

# List each cell with its master and place
# Fill and every other cell without a net count too, so that the base layers
# are compared whole.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Sign each net's wire by its length, size and box
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    dict set signatures [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $signatures
}

# Read the change
# The change file calls the three commands below, one line for each edit.
set changes {}
set change_names {}
proc change_options {name given allowed required} {
  if {[llength $given] % 2 != 0} {
    error "metal_eco: $name: options must come in pairs: $given"
  }
  foreach {option value} $given {
    if {$option ni $allowed} {
      error "metal_eco: $name: unknown option $option (known: $allowed)"
    }
  }
  foreach option $required {
    if {![dict exists $given $option]} {
      error "metal_eco: $name: $option is missing"
    }
  }
  if {$name in $::change_names} {
    error "metal_eco: $name is named twice in the change"
  }
  lappend ::change_names $name
  return $given
}

proc new_gate {name master args} {
  set options [change_options $name $args {-inputs -output -spare} {-inputs -output}]
  lappend ::changes [dict create kind gate name $name master $master inputs [dict get $options -inputs] \
    output [dict get $options -output] spare [expr {[dict exists $options -spare] ? [dict get $options -spare] : ""}]]
}

proc new_flop {name clock args} {
  set options [change_options $name $args {-data -enable -output -spare -register} {-data -enable -output}]
  lappend ::changes [dict create kind flop name $name clock $clock data [dict get $options -data] \
    enable [dict get $options -enable] output [dict get $options -output] \
    spare [expr {[dict exists $options -spare] ? [dict get $options -spare] : ""}] \
    register [expr {[dict exists $options -register] ? [dict get $options -register] : ""}]]
}

proc move_pin {pin net} {
  lappend ::changes [dict create kind move name $pin pin $pin net $net]
}

proc reach {microns} {
  if {![string is double -strict $microns] || $microns <= 0} {
    error "metal_eco: reach $microns is not a positive distance in microns"
  }
  set ::change_reach $microns
}

source $change_file
if {[llength $changes] == 0} {
  error "metal_eco: $change_file holds no change"
}

# Set the reach
# A new gate or flop goes to the nearest free spare within this many microns
# of the centre of the pins that it connects: 300 um, the reach that the
# change file states, or METAL_ECO_REACH where that is given.
set reach 300.0
set reach_from "the stage's default"
if {[info exists change_reach]} {
  set reach $change_reach
  set reach_from $change_file
}
if {[info exists ::env(METAL_ECO_REACH)] && $::env(METAL_ECO_REACH) ne ""} {
  set reach $::env(METAL_ECO_REACH)
  set reach_from METAL_ECO_REACH
}
puts "metal_eco: $change_file on $setup_input, reach $reach um from $reach_from"

# Name the nets that the change brings
# A gate's output is a new net unless it exists already. A flop's output
# is a second name for the scan chain net that its Q drives.
set new_nets [dict create]
set flop_outputs [dict create]
foreach change $changes {
  set name [dict get $change name]
  switch [dict get $change kind] {
    gate {
      set output [dict get $change output]
      set existing [$block findNet $output]
      if {$existing ne "NULL" && [$existing getSigType] in {POWER GROUND}} {
        error "metal_eco: gate $name: output $output is a supply net"
      }
      if {$existing eq "NULL"} {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $output]} {
          error "metal_eco: gate $name: new net $output needs a plain name of letters, digits and underscores"
        }
        if {[dict exists $new_nets $output]} {
          error "metal_eco: gate $name: net $output is already the output of [dict get $new_nets $output]"
        }
        dict set new_nets $output $name
      }
    }
    flop {
      set output [dict get $change output]
      if {[$block findNet $output] ne "NULL" || [dict exists $new_nets $output] || [dict exists $flop_outputs $output]} {
        error "metal_eco: flop $name: output $output exists; a flop's output must be a new name for its Q"
      }
      dict set flop_outputs $output $name
    }
  }
}

# Check the nets and pins that the change names
proc check_net {name net} {
  if {[dict exists $::new_nets $net] || [dict exists $::flop_outputs $net]} {
    return
  }
  set found [$::block findNet $net]
  if {$found eq "NULL"} {
    error "metal_eco: $name: net $net does not exist and no gate of the change drives it"
  }
  if {[$found getSigType] in {POWER GROUND}} {
    error "metal_eco: $name: net $net is a supply net"
  }
}

set db [ord::get_db]
foreach change $changes {
  set name [dict get $change name]
  switch [dict get $change kind] {
    gate {
      set master [$db findMaster [dict get $change master]]
      if {$master eq "NULL"} {
        error "metal_eco: gate $name: no cell [dict get $change master] in the libraries"
      }
      set pins [signal_inputs $master]
      dict for {pin net} [dict get $change inputs] {
        if {$pin ni $pins} {
          error "metal_eco: gate $name: [dict get $change master] has no input $pin (inputs: $pins)"
        }
        check_net "gate $name" $net
      }
      foreach pin $pins {
        if {![dict exists [dict get $change inputs] $pin]} {
          error "metal_eco: gate $name: input $pin of [dict get $change master] would be left unconnected"
        }
      }
    }
    flop {
      if {![dict exists $flop_groups [dict get $change clock]]} {
        error "metal_eco: flop $name: no spare flops on clock [dict get $change clock] (clocks: [dict keys $flop_groups])"
      }
      check_net "flop $name" [dict get $change data]
      check_net "flop $name" [dict get $change enable]
    }
    move {
      set pin [dict get $change pin]
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$split < 1 || $inst eq "NULL"} {
        error "metal_eco: pin $pin: no such instance"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        error "metal_eco: pin $pin: no such signal pin on [[$inst getMaster] getName]"
      }
      check_net "pin $pin" [dict get $change net]
    }
  }
}

# Collect the spare cells
set spare_gates [dict create]
set spare_flops [dict create]
set spare_group [dict create]
set gate_enables [dict create]
foreach inst [$block getInsts] {
  if {![regexp $group_pattern [plain_name [$inst getName]] -> group leaf]} {
    continue
  }
  dict set spare_group $inst $group
  set master [$inst getMaster]
  if {[string match g_flops.g_flop*.u_flop $leaf]} {
    foreach {clock prefix} $flop_groups {
      if {[has_prefix $group $prefix\[]} {
        dict lappend spare_flops $clock $inst
      }
    }
  } elseif {$leaf eq "g_flops.u_gate.u_cell"} {
    # Record the enable that a gate carries already
    set gate [$inst findITerm GATE]
    if {![on_group_tie $gate $group] && ![on_group_hold $gate $group]} {
      dict set gate_enables $group [plain_name [[$gate getNet] getName]]
    }
  } elseif {[has_prefix $leaf u_] && [signal_output $master] ne ""} {
    dict lappend spare_gates [$master getName] $inst
  }
}
set gate_count 0
dict for {master insts} $spare_gates {
  incr gate_count [llength $insts]
}
set flop_count 0
dict for {clock insts} $spare_flops {
  incr flop_count [llength $insts]
}
puts "metal_eco: [dict size $spare_group] spare cells, $gate_count gates of [dict size $spare_gates] kinds, $flop_count flops"
if {[dict size $spare_group] == 0} {
  error "metal_eco: $setup_input holds no spare cells"
}

# Tell whether a spare is free
# A gate is free while every input hangs on its group's tie cells and its
# output drives nothing; a flop while its data hangs on the tie.
proc gate_free {inst} {
  set group [dict get $::spare_group $inst]
  foreach pin [signal_inputs [$inst getMaster]] {
    if {![on_group_tie [$inst findITerm $pin] $group]} {
      return 0
    }
  }
  set net [[$inst findITerm [signal_output [$inst getMaster]]] getNet]
  return [expr {$net eq "NULL" || [llength [net_loads $net]] == 0}]
}

proc flop_free {inst} {
  return [on_group_tie [$inst findITerm D] [dict get $::spare_group $inst]]
}

# Find the points that a new cell connects to
# An output net counts by its loads and a net of the change by the spare
# that drives it once that is chosen. An input net of the start counts by
# the pin of it nearest the cell's other points, since a new load can join
# its wire there: a net that crosses the block, such as the drain state,
# would otherwise pull the cell towards its far driver. The taps are chosen
# in resolve_taps.
set chosen [dict create]
set taps {}
proc pin_centre {pin} {
  return [centre [expr {[$pin getTypeName] eq "dbITerm" ? [$pin getInst] : $pin}]]
}

proc driver_points {net_name} {
  if {[dict exists $::new_nets $net_name]} {
    set producer [dict get $::new_nets $net_name]
  } elseif {[dict exists $::flop_outputs $net_name]} {
    set producer [dict get $::flop_outputs $net_name]
  } else {
    set net [$::block findNet $net_name]
    set drivers [lmap driver [net_drivers $net] {pin_centre $driver}]
    lappend ::taps [list $drivers [concat $drivers [lmap load [net_loads $net] {pin_centre $load}]]]
    return {}
  }
  if {[dict exists $::chosen $producer]} {
    return [list [centre [dict get $::chosen $producer]]]
  }
  return {}
}

proc load_points {net_name} {
  set points {}
  set net [$::block findNet $net_name]
  if {$net ne "NULL"} {
    foreach load [net_loads $net] {
      lappend points [centre [expr {[$load getTypeName] eq "dbITerm" ? [$load getInst] : $load}]]
    }
  }
  foreach change $::changes {
    set kind [dict get $change kind]
    if {$kind eq "move" && [dict get $change net] eq $net_name} {
      set pin [dict get $change pin]
      lappend points [centre [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    } elseif {$kind ne "move" && [dict exists $::chosen [dict get $change name]]} {
      # count a cell of the change, already chosen, that the net feeds
      set inputs [expr {$kind eq "gate" ? [dict values [dict get $change inputs]] :
                        [list [dict get $change data] [dict get $change enable]]}]
      if {$net_name in $inputs} {
        lappend points [centre [dict get $::chosen [dict get $change name]]]
      }
    }
  }
  return $points
}

# Add the tap of each input net to the points
# Where nothing else places the cell, the drivers give the first centre.
proc point_centre {points} {
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

proc resolve_taps {points} {
  if {[llength $::taps] == 0} {
    return $points
  }
  set base $points
  if {[llength $base] == 0} {
    foreach tap $::taps {
      lappend base {*}[lindex $tap 0]
    }
  }
  for {set round 0} {$round < 2} {incr round} {
    lassign [point_centre $base] x y
    set picked {}
    foreach tap $::taps {
      set best {}
      foreach point [lindex $tap 1] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {[llength $best] == 0 || $distance < [lindex $best 1]} {
          set best [list $point $distance]
        }
      }
      lappend picked [lindex $best 0]
    }
    set base [concat $points $picked]
  }
  return $base
}

# Find the candidate nearest to the centre of the points
# Returns the instance and its distance, or an empty list.
proc nearest {candidates points} {
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best {}
  foreach inst $candidates {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {[llength $best] == 0 || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return $best
}

# Choose a spare for each new gate and flop, in the order of the change
set used [dict create]
set distances [dict create]
foreach change $changes {
  set name [dict get $change name]
  set kind [dict get $change kind]
  if {$kind eq "move"} {
    continue
  }

  # Gather the points and the free spares of the kind
  set points {}
  set taps {}
  set skipped 0
  set candidates {}
  if {$kind eq "gate"} {
    set master [dict get $change master]
    dict for {pin net} [dict get $change inputs] {
      lappend points {*}[driver_points $net]
    }
    lappend points {*}[load_points [dict get $change output]]
    if {![dict exists $spare_gates $master]} {
      error "metal_eco: gate $name: no spare group holds $master (spare kinds: [lsort [dict keys $spare_gates]])"
    }
    foreach inst [dict get $spare_gates $master] {
      if {![dict exists $used $inst] && [gate_free $inst]} {
        lappend candidates $inst
      }
    }
    set what "free spare $master"
  } else {
    set clock [dict get $change clock]
    set enable [dict get $change enable]
    lappend points {*}[driver_points [dict get $change data]] {*}[driver_points $enable]
    lappend points {*}[load_points [dict get $change output]]
    if {![dict exists $spare_flops $clock]} {
      error "metal_eco: flop $name: $setup_input holds no spare flops on $clock"
    }
    foreach inst [dict get $spare_flops $clock] {
      if {[dict exists $used $inst] || ![flop_free $inst]} {
        continue
      }
      set group [dict get $spare_group $inst]
      if {[dict exists $gate_enables $group] && [dict get $gate_enables $group] ne $enable} {
        incr skipped
        continue
      }
      lappend candidates $inst
    }
    set what "free spare flop on $clock"
  }
  set points [resolve_taps $points]
  if {[llength $points] == 0} {
    error "metal_eco: $kind $name: none of its nets has a placed pin to place it by"
  }

  # Take the named spare, or the nearest one
  set spare [dict get $change spare]
  if {$spare ne ""} {
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || $inst ni $candidates} {
      if {$kind eq "flop" && $inst ne "NULL" && [dict exists $spare_group $inst] &&
          [dict exists $gate_enables [dict get $spare_group $inst]]} {
        set group [dict get $spare_group $inst]
        error "metal_eco: flop $name: gate $group.g_flops.u_gate.u_cell carries enable [dict get $gate_enables $group] already, not $enable"
      }
      error "metal_eco: $kind $name: $spare is not a $what"
    }
    set candidates [list $inst]
  }
  set best [nearest $candidates $points]
  if {[llength $best] == 0} {
    set note [expr {$skipped > 0 ? ", $skipped more sit behind gates with other enables" : ""}]
    error "metal_eco: $kind $name: no $what is left$note"
  }
  lassign $best inst distance
  if {$distance > $reach} {
    set note [expr {$skipped > 0 ? "; $skipped free flops sit behind gates with other enables" : ""}]
    error [format "metal_eco: %s %s: the nearest %s, %s, lies %.1f um from its pins, beyond the reach of %s um%s" \
      $kind $name $what [plain_name [$inst getName]] $distance $reach $note]
  }
  dict set used $inst $name
  dict set chosen $name $inst
  dict set distances $name $distance
  if {$kind eq "flop"} {
    dict set gate_enables [dict get $spare_group $inst] $enable
  }
  puts [format "metal_eco: %s %s on %s, %.1f um from its pins" $kind $name [plain_name [$inst getName]] $distance]
}

# Record the start's cells and wires
set places_before [cell_places $block]
set wires_before [wire_signatures $block]

# Keep the clock trunks on Metal4 and Metal5
yield_clock_trunks
set detailed_route_args [list -output_drc $eco_dir/reports/route_drc.rpt -verbose 1]
set global_route_args {}
foreach hook {route metal_eco} {
  if {[file exists tools/hooks/$hook.tcl]} {
    source tools/hooks/$hook.tcl
  }
}

# Resolve a net name of the change to a net, making new nets on first use
proc change_net {name} {
  if {[dict exists $::flop_outputs $name]} {
    return [[[dict get $::chosen [dict get $::flop_outputs $name]] findITerm Q] getNet]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Move a pin to a net, and keep both nets for routing
# The spares are dont_touch, which the database also holds against edits, so
# it is lifted from the cell and its nets for the move and set again after.
# A net left with no pin, such as the open net on a spare's output, is
# removed.
set touched [dict create]
set moved_pins {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
      set held [lsearch -all -inline -not -exact $held $old]
      dict unset ::touched $old
      odb::dbNet_destroy $old
    } else {
      dict set ::touched $old 1
    }
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set ::touched $net 1
  lappend ::moved_pins $iterm
}

# Wire the spares and move the pins
global_route -start_incremental
set report_rows {}
foreach change $changes {
  set name [dict get $change name]
  switch [dict get $change kind] {
    gate {
      set inst [dict get $chosen $name]
      set nets {}
      dict for {pin net} [dict get $change inputs] {
        reconnect [$inst findITerm $pin] [change_net $net]
        lappend nets $pin=$net
      }
      set output [signal_output [$inst getMaster]]
      reconnect [$inst findITerm $output] [change_net [dict get $change output]]
      lappend nets $output=[dict get $change output]
      lappend report_rows [list $name $inst $nets]
    }
    flop {
      set inst [dict get $chosen $name]
      set group [dict get $spare_group $inst]
      reconnect [$inst findITerm D] [change_net [dict get $change data]]
      set gate [$block findInst $group.g_flops.u_gate.u_cell]
      reconnect [$gate findITerm GATE] [change_net [dict get $change enable]]
      set chain [[[$inst findITerm Q] getNet] getName]
      set nets [list D=[dict get $change data] Q=[dict get $change output] \
        Q_chain=[plain_name $chain] GATE=[dict get $change enable] gate=[plain_name [$gate getName]]]
      if {[dict get $change register] ne ""} {
        lappend nets register=[dict get $change register]
      }
      lappend report_rows [list $name $inst $nets]
    }
    move {
      set pin [dict get $change pin]
      set split [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
      reconnect $iterm [change_net [dict get $change net]]
    }
  }
}

# Check the connections that the change leaves
# Every moved pin must sit on a net with exactly one driver, and a new
# gate's output must drive something.
foreach iterm $moved_pins {
  if {[$iterm getNet] eq "NULL"} {
    error "metal_eco: pin [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] would be left unconnected"
  }
}
foreach net [dict keys $touched] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name [$net getName]]
  set drivers [net_drivers $net]
  set loads [net_loads $net]
  if {[llength $drivers] > 1} {
    set names [lmap driver $drivers {expr {[$driver getTypeName] eq "dbITerm" ?
      "[plain_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]" : [$driver getName]}}]
    error "metal_eco: net $name would have [llength $drivers] drivers: $names"
  }
  if {[llength $drivers] == 0 && [llength $loads] > 0} {
    set first [lindex $loads 0]
    error "metal_eco: net $name would leave [llength $loads] pins undriven, such as [plain_name [[$first getInst] getName]]/[[$first getMTerm] getName]"
  }
  if {[dict exists $new_nets $name] && [llength $loads] == 0} {
    error "metal_eco: gate [dict get $new_nets $name]: its output $name would drive nothing"
  }
}

# Take the wires off every touched net and route them again
set touched_count 0
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched_count
}
puts "metal_eco: $touched_count nets touched, [llength $moved_pins] pins moved"
global_route -end_incremental
set route_start [clock seconds]
detailed_route {*}$detailed_route_args
set route_seconds [expr {[clock seconds] - $route_start}]
puts "metal_eco: detailed routing took $route_seconds s on $threads threads"

# Route again the trunks that stepped off Metal4 and Metal5
if {[yield_mend_trunks $eco_dir/reports/route_drc.rpt] > 0} {
  error "metal_eco: clock trunks left off [join $yield_trunk_layers -]"
}

# Compare the cells with the start
set places_after [cell_places $block]
set differences {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend differences "[plain_name $name] removed"
  } elseif {[dict get $places_after $name] ne $place} {
    lappend differences "[plain_name $name] $place -> [dict get $places_after $name]"
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend differences "[plain_name $name] added as $place"
  }
}
if {[llength $differences] > 0} {
  foreach line [lrange $differences 0 9] {
    puts "metal_eco: cell $line"
  }
  error "metal_eco: [llength $differences] cells differ from $setup_input"
}
puts "metal_eco: all [dict size $places_after] cells, fill included, kept their masters and places"

# Count the rerouted nets
set wires_after [wire_signatures $block]
set rerouted 0
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    incr rerouted
  }
}
dict for {name signature} $wires_before {
  if {![dict exists $wires_after $name]} {
    incr rerouted
  }
}
puts "metal_eco: $rerouted nets rerouted, $touched_count of them touched by the change"

# Check the wiring and count the rule markers as the final stage does
# The hook writes its report under build_dir, which points at the change's
# own folder from here on.
check_antennas -report_file $eco_dir/reports/antenna.rpt
set build_dir $eco_dir
if {![file exists tools/hooks/final.tcl]} {
  error "metal_eco: tools/hooks/final.tcl is missing, so the rule markers can't be counted"
}
unset -nocomplain markers
source tools/hooks/final.tcl
if {![info exists markers]} {
  error "metal_eco: tools/hooks/final.tcl gave no marker count"
}

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "metal_eco: net [plain_name [$net getName]] has no wires"
    }
  }
}
if {$unrouted > 0} {
  error "metal_eco: $unrouted nets have no wires"
}

# Save the database, the DEF and the netlist
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog $eco_dir/$design.v
set stage_seconds [expr {[clock seconds] - $stage_start}]

# Report the spares used
set report [open $eco_dir/spares.txt w]
puts $report "# Spare cells used by $change_file on $setup_input"
puts $report [format "%-20s %-52s %-16s %10s %10s %9s  %s" change spare master x_um y_um from_um nets]
foreach row $report_rows {
  lassign $row name inst nets
  lassign [centre $inst] x y
  puts $report [format "%-20s %-52s %-16s %10.2f %10.2f %9.1f  %s" $name [plain_name [$inst getName]] \
    [[$inst getMaster] getName] $x $y [dict get $distances $name] [join $nets " "]]
}
puts $report ""
puts $report "spares used: [llength $report_rows]"
puts $report "pins moved: [llength $moved_pins]"
puts $report "nets touched: $touched_count"
puts $report "nets rerouted: $rerouted"
puts $report "router rule markers: $markers"
puts $report "cells moved, added, removed or changed: 0 of [dict size $places_after]"
puts $report "detailed routing: $route_seconds s on $threads threads"
puts $report "stage run time: $stage_seconds s"
close $report
puts "metal_eco: wrote $eco_dir/$design.odb, $design.def, $design.v and spares.txt in $stage_seconds s"
