# Merger hand-off views

source flow/settings.tcl
source flow/yield.tcl
# VIEWS_PART names a corner (slow, typ, fast), a mode (func, shift) or layout
set part $::env(VIEWS_PART)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set_thread_count $threads

# Write a file and drop the writer's stamp
# The committed views must not change from one build to the next, so the
# line that names the writer and its version is left out.
proc write_unstamped {path args} {
  set raw $path.raw
  {*}$args $raw
  set source [open $raw r]
  set target [open $path w]
  while {[gets $source line] >= 0} {
    if {![string match "*generated-by:*" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $raw
}

# Read one corner's libraries and the final design
# Each corner has a session of its own, because a session with several
# corners gives the fast timing model the slow corner's clock-to-output.
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corner [expr {[dict exists $corner_libs $part] ? $part : "slow"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $views_dir/${design}_$corner.spef

switch $part {
  slow -
  typ -
  fast {
    # Extract the parasitics
    # flow/rc.tcl, where present, sets the sign-off command's via resistances
    # and scales the capacitance by corner.
    if {[file exists flow/rc.tcl]} {
      set flow_corners [list $corner]
      source flow/rc.tcl
      rc_extract $views_dir/$design.spef
      file delete $views_dir/$design.spef
    } else {
      source $rc_script
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
    }

    # Write the timing model from the functional clocks
    # The chip gives the ports its own drivers, loads and budgets, so the
    # SDC's port environment is left out.
    set port_environment 0
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_unstamped $views_dir/${design}_$corner.lib write_timing_model -library_name ${design}_$corner -corner $corner
    puts "views: wrote ${design}_$corner.spef and ${design}_$corner.lib"
  }

  func -
  shift {
    # Write the mode's SDC on the extracted slow corner
    # The port budgets count from the mean clock arrival at the port
    # registers, which the written SDC names as reference pins.
    read_spef $spef
    read_sdc constraints/$part.sdc
    set_propagated_clock [all_clocks]
    write_unstamped $views_dir/${design}_$part.sdc write_sdc -no_timestamp
    puts "views: wrote ${design}_$part.sdc"
  }

  layout {
    write_verilog $views_dir/$design.v

    # Cut the die into rectangles
    # Rectangles span the die between the heights of its corners. Some
    # readers of the database give the corners as a list, others as a vector.
    set points [[$block getDieAreaPolygon] getPoints]
    if {![catch {$points size} count]} {
      set vector $points
      set points {}
      for {set i 0} {$i < $count} {incr i} {
        set point [$vector get $i]
        lappend points [list [$point x] [$point y]]
      }
    }
    set heights {}
    foreach point $points {
      lappend heights [lindex $point 1]
    }
    set heights [lsort -integer -unique $heights]
    set die_rects {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
      foreach span [yield_die_spans $block $bottom] {
        lassign $span left right
        lappend die_rects [list $left $bottom $right $top]
      }
    }

    # Find the open bands on Metal5
    # Every reserved track is kept open along the length that the database
    # reserves with a blockage one wire wide, over a band of one wire and one
    # spacing on either side, so that the chip can run a minimum wire on the
    # track itself. The reader's blockage of the notch is passed over.
    set layer [[ord::get_db_tech] findLayer $yield_reserved_layer]
    set band_half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set bands [dict create]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer || [$box getDY] != [$layer getWidth]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend bands $y [list [$box xMin] [$box xMax]]
    }

    # Block Metal5 outside the bands
    # The die is cut at every band edge, and each piece keeps the die's spans
    # less the bands that cover it.
    set cuts $heights
    set band_heights [lsort -integer [dict keys $bands]]
    foreach y $band_heights {
      foreach cut [list [expr {$y - $band_half}] [expr {$y + $band_half}]] {
        if {$cut > [lindex $heights 0] && $cut < [lindex $heights end]} {
          lappend cuts $cut
        }
      }
    }
    set cuts [lsort -integer -unique $cuts]
    set metal5_rects {}
    set next_band 0
    foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
      set spans [yield_die_spans $block $bottom]
      while {$next_band < [llength $band_heights] && [lindex $band_heights $next_band] + $band_half <= $bottom} {
        incr next_band
      }
      set y [lindex $band_heights $next_band]
      if {$y ne "" && $y - $band_half <= $bottom} {
        set spans [yield_subtract_spans $spans [dict get $bands $y]]
      }
      foreach span $spans {
        lassign $span left right
        lappend metal5_rects [list $left $bottom $right $top]
      }
    }
    puts "views: [dict size $bands] reserved $yield_reserved_layer tracks open, [llength $metal5_rects] blocked pieces"

    # Write the abstract
    # The writer's pins and supply straps are kept, and its obstructions are
    # replaced: the outline as an overlap shape, every layer it blocked up to
    # Metal4 over the L alone, Metal5 outside the bands, and nothing on the
    # top metals, whose only shapes are the TopMetal1 supply pins.
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef.raw
    set source [open $views_dir/$design.lef.raw r]
    set lines [split [read $source] "\n"]
    close $source
    set start [lsearch -exact $lines "  OBS"]
    set stop [lsearch -exact $lines "END $design"]
    if {$start < 0 || $stop < $start} {
      error "views: no obstructions in the written abstract"
    }
    set blocked {}
    foreach line [lrange $lines $start $stop] {
      if {[regexp {^\s+LAYER (\S+) ;} $line -> name] && $name ni [list $yield_reserved_layer TopMetal1 TopMetal2]} {
        lappend blocked $name
      }
    }
    proc lef_rect {rect} {
      global dbu
      lassign $rect x0 y0 x1 y1
      return [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    set target [open $views_dir/$design.lef w]
    foreach line [lrange $lines 0 [expr {$start - 1}]] {
      if {![string match "*generated-by:*" $line]} {
        puts $target $line
      }
    }
    puts $target "  OBS"
    foreach name [concat OVERLAP $blocked] {
      puts $target "    LAYER $name ;"
      foreach rect $die_rects {
        puts $target [lef_rect $rect]
      }
    }
    # The blocked pieces stand for wires on the tracks beside the bands, so
    # they are given the minimum width for spacing.
    puts $target [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $yield_reserved_layer [expr {double([$layer getWidth]) / $dbu}]]
    foreach rect $metal5_rects {
      puts $target [lef_rect $rect]
    }
    puts $target "  END"
    foreach line [lrange $lines [expr {$stop}] end] {
      puts $target $line
    }
    close $target
    file delete $views_dir/$design.lef.raw
    puts "views: wrote $design.lef with [llength $blocked] layers blocked over the L"

    # Trace the scan chains
    # A chain is followed from its scan_in port through buffers and inverters
    # to the scan input of each flop in turn, and ends at its scan_out port.
    source flow/scan.tcl
    proc scan_follow {net} {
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
        foreach bterm [$net getBTerms] {
          if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inverted]
            continue
          }
          set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
          if {$cell eq "NULL" || $cell eq ""} {
            continue
          }
          set flip [$cell is_inverter]
          if {!$flip && ![$cell is_buffer]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
            }
          }
        }
      }
      return $found
    }
    set chains {}
    set taken_flops {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set flops {}
      set clocks {}
      set inverted 0
      while {1} {
        set next [scan_follow $net]
        if {[llength $next] != 1} {
          error "views: chain $chain after [llength $flops] flops reaches [llength $next] scan inputs and ports"
        }
        lassign [lindex $next 0] kind target flip
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "port"} {
          set scan_out $target
          break
        }
        set name [string map {\\ ""} [$target getName]]
        lappend flops $name
        lappend clocks [scan_clock_root [[$target findITerm CLK] getNet]]
        set net [[$target findITerm Q] getNet]
      }
      set clocks [lsort -unique $clocks]
      if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        error "views: chain $chain is clocked from '$clocks'"
      }
      if {$scan_out ne "scan_out\[$chain\]"} {
        error "views: chain $chain from scan_in\[$chain\] ends at $scan_out"
      }
      lappend chains [list $chain [lindex $clocks 0] $flops $inverted]

      # Find spare flops taken into use
      # A metal-only change that takes a spare flop keeps its name, so a
      # spare flop counts as taken once its data pin is no longer tied.
      foreach flop $flops {
        if {![string match g_spare* $flop]} {
          continue
        }
        set tied 0
        foreach pin [[[[$block findInst $flop] findITerm D] getNet] getITerms] {
          if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend taken_flops $flop
        }
      }
    }

    # Write the chain description
    set target [open $views_dir/${design}_scan_chains.txt w]
    puts $target "# Scan chains of $design, traced in the routed netlist by flow/views.tcl"
    puts $target "# Shift with scan_en, test_mode and the three resets high and every clock at 25 MHz."
    puts $target "# Each chain line gives the chain, its clock, its length, its scan input and"
    puts $target "# its scan output, and the flops follow from the scan input to the scan output."
    set spare_flops [expr {-[llength $taken_flops]}]
    foreach entry $chains {
      foreach flop [lindex $entry 2] {
        if {[string match g_spare* $flop]} {
          incr spare_flops
        }
      }
    }
    puts $target "# $spare_flops of the flops are spare flops for metal-only changes (g_spare*)."
    if {[llength $taken_flops] > 0} {
      puts $target "# Spare flops that a metal-only change took into use, with their data no longer"
      puts $target "# tied, are not counted above and serve the function:"
      foreach flop $taken_flops {
        puts $target "#   $flop"
      }
    }
    foreach entry $chains {
      lassign $entry chain clock flops inverted
      if {$inverted} {
        error "views: chain $chain inverts between scan_in and scan_out"
      }
      puts $target "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
      foreach flop $flops {
        puts $target "  $flop"
      }
    }
    close $target
    puts "views: wrote ${design}_scan_chains.txt with [llength $chains] chains"

    # Name the die edge nearest to a pin
    # Outer edges take the compass names, and the edges of the notch are
    # named by their direction.
    set die_box [$block getDieArea]
    set edges {}
    foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $a ax ay
      lassign $b bx by
      if {$ax == $bx} {
        set name [expr {$ax == [$die_box xMin] ? "west" : ($ax == [$die_box xMax] ? "east" : "notch_vertical")}]
      } else {
        set name [expr {$ay == [$die_box yMin] ? "south" : ($ay == [$die_box yMax] ? "north" : "notch_horizontal")}]
      }
      lappend edges [list $name [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    }
    proc pin_edge {x0 y0 x1 y1} {
      global edges pin_length dbu
      set best ""
      set nearest 0
      foreach edge $edges {
        lassign $edge name ex0 ey0 ex1 ey1
        set dx [expr {max(0, max($ex0 - $x1, $x0 - $ex1))}]
        set dy [expr {max(0, max($ey0 - $y1, $y0 - $ey1))}]
        set distance [expr {max($dx, $dy)}]
        if {$best eq "" || $distance < $nearest} {
          set best $name
          set nearest $distance
        }
      }
      if {$nearest > 2 * $pin_length * $dbu} {
        return area
      }
      return $best
    }

    # Write the pin order
    # Edges are listed clockwise from the west, each pin by its centre, its
    # width along the edge and its length into the block. Supply straps
    # follow as area pins.
    set edge_order {west north notch_vertical notch_horizontal east south area}
    set rows {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x0 [$box xMin]
          set y0 [$box yMin]
          set x1 [$box xMax]
          set y1 [$box yMax]
          set edge [pin_edge $x0 $y0 $x1 $y1]
          set x [expr {($x0 + $x1) / 2.0 / $dbu}]
          set y [expr {($y0 + $y1) / 2.0 / $dbu}]
          if {$edge in {west east notch_vertical} || ($edge eq "area" && $y1 - $y0 < $x1 - $x0)} {
            set width [expr {($y1 - $y0) / double($dbu)}]
            set length [expr {($x1 - $x0) / double($dbu)}]
          } else {
            set width [expr {($x1 - $x0) / double($dbu)}]
            set length [expr {($y1 - $y0) / double($dbu)}]
          }
          switch $edge {
            west - east { set along [expr {-$y}] }
            notch_vertical { set along $y }
            area { set along [expr {$x + $y / 1.0e5}] }
            default { set along $x }
          }
          set direction [string tolower [$bterm getIoType]]
          lappend rows [list [lsearch -exact $edge_order $edge] $along [string map {\\ ""} [$bterm getName]] \
            $direction $edge [[$box getTechLayer] getName] $x $y $width $length]
        }
      }
    }
    set target [open $views_dir/${design}_pins.csv w]
    puts $target "# Pin order of $design, written by flow/views.tcl from the routed database (micrometres, die origin)"
    puts $target "port,direction,edge,layer,x_um,y_um,width_um,length_um"
    foreach row [lsort -real -index 1 [lsort -dictionary -index 2 $rows]] {
      lassign $row rank along name direction edge layer x y width length
      lappend sorted($rank) [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $name $direction $edge $layer $x $y $width $length]
    }
    foreach rank [lsort -integer [array names sorted]] {
      puts $target [join $sorted($rank) "\n"]
    }
    close $target
    puts "views: wrote ${design}_pins.csv with [llength $rows] pin shapes"
  }

  default {
    error "views: no part $part"
  }
}
