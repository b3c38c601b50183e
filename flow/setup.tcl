# Merger design setup

set_thread_count $threads

# Read technology and cells
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Read both timing corners
define_corners {*}$flow_corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Read the design
# A stage names its input in setup_input: the netlist, or the previous stage's database.
if {![info exists setup_input]} {
  set setup_input $netlist
}
if {![file exists $setup_input]} {
  error "setup: $setup_input does not exist"
}
if {[file extension $setup_input] eq ".odb"} {
  read_db $setup_input
} else {
  read_verilog $setup_input
  link_design $design
}

# Read constraints
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    error "setup: $sdc does not exist"
  }
  read_sdc $sdc
}

# Set wire parasitics and layers
# Layers need tracks, so a netlist gets them in the floorplan.
source flow/rc.tcl
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set_dont_use $dont_use_cells

# Pad flops, clock gates and wide cells
# Every stage that legalizes needs this padding, so it is set with the design.
set padded_masters $yield_padded_masters
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs >= $place_padding_min_inputs || [$master isSequential]} {
      lappend padded_masters [$master getName]
    }
  }
}
set padded_masters [lsort -unique $padded_masters]
set_placement_padding -masters $padded_masters -left $yield_pad_sites -right $yield_pad_sites
puts "setup: $yield_pad_sites site each side of [llength $padded_masters] masters"
