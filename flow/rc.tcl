# Merger wire parasitics

# Keep the kit's via resistances
# The platform's script sets 2 ohms a cut on Via1 to Via4 where the kit's LEF
# gives 20, and sign-off extracts with the LEF's values. A 900 um hand-off
# wire with via stacks at both ends then read 80 ohms here against 260 at
# sign-off, and its slew 1.77 ns against 2.75 ns (run full3).
# A saved database carries the lowered values, so they are read from the
# technology LEF itself.
set rc_tech [ord::get_db_tech]
set rc_via_ohms {}
set handle [open $tech_lef r]
set rc_layer ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set rc_layer $name
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    dict set rc_via_ohms $rc_layer 0
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && [dict exists $rc_via_ohms $rc_layer]} {
    dict set rc_via_ohms $rc_layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $rc_layer} {
    set rc_layer ""
  }
}
close $handle
dict for {name ohms} $rc_via_ohms {
  if {$ohms <= 0} {
    error "rc: $tech_lef gives cut layer $name no resistance"
  }
}

# Read the platform's layer values
set rc_layer_values {}
set rc_wire_values {}
set handle [open $rc_script r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> name ohms farads]} {
    dict set rc_layer_values $name [list $ohms $farads]
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
    dict set rc_wire_values $kind [list $ohms $farads]
  }
}
close $handle
if {[dict size $rc_layer_values] == 0 || [dict size $rc_wire_values] != 2} {
  error "rc: $rc_script gave [dict size $rc_layer_values] layers and [dict size $rc_wire_values] wire kinds"
}
source $rc_script

# Scale capacitance by corner
# Sign-off extracts once and writes the slow corner's capacitance 12% over
# the rules and the fast corner's 12% under (C_UNIT of its parasitics files),
# so the estimates and the flow's own extraction are scaled the same way.
foreach corner $flow_corners {
  set scale [dict get $rc_corner_scale $corner]
  dict for {name values} $rc_layer_values {
    lassign $values ohms farads
    set_layer_rc -layer $name -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
  }
  dict for {kind values} $rc_wire_values {
    lassign $values ohms farads
    set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
  }
}
dict for {name ohms} $rc_via_ohms {
  set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
  [$rc_tech findLayer $name] setResistance $ohms
}

# Extract the routed wires and time them at each corner
# The rules' file is written once, and a copy for each corner differs only
# in its capacitance unit.
proc rc_extract {spef} {
  global platform_dir rc_corner_scale flow_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $flow_corners {
    set scale [dict get $rc_corner_scale $corner]
    set corner_spef [file rootname $spef]_$corner.spef
    rc_scale_spef $spef $corner_spef $scale
    read_spef -corner $corner $corner_spef
  }
}

# Copy a parasitics file with its capacitance unit scaled
proc rc_scale_spef {input output scale} {
  set source [open $input r]
  set target [open $output w]
  set scaled 0
  for {set count 0} {$count < 40 && [gets $source line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      set scaled 1
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "rc: no capacitance unit in the header of $input"
  }
}
