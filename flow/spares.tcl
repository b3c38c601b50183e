# Spare cell placement

set dbu [$block getDbUnitsPerMicron]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the spare groups
set spare_groups [dict create]
set spare_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(g_spare[a-z_]*\[[0-9]+\])\.u_group\.} $name -> group]} {
    dict lappend spare_groups $group $inst
    dict set spare_of $inst $group
  }
}
if {[dict size $spare_groups] == 0} {
  error "spares: no spare cell group found"
}

# Take each flop group's clock from its flops
# The band clock's groups serve the link band, every other clock's groups
# the rest of the block.
proc spare_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}
set spare_clock [dict create]
set spare_supply [dict create plain {} band {} rest {}]
dict for {group insts} $spare_groups {
  set clock ""
  foreach inst $insts {
    if {![spare_is_flop $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set root [expr {$net eq "NULL" ? "" : [scan_clock_root $net]}]
    if {$root eq "" || ($clock ne "" && $root ne $clock)} {
      error "spares: a flop of $group is clocked from '$root'"
    }
    set clock $root
  }
  dict set spare_clock $group $clock
  if {$clock eq ""} {
    dict lappend spare_supply plain $group
  } elseif {$clock eq $spare_band_clock} {
    dict lappend spare_supply band $group
  } else {
    dict lappend spare_supply rest $group
    set spare_rest_clock $clock
  }
}
if {![info exists spare_rest_clock]} {
  set spare_rest_clock "other clocks"
}
puts [format "spares: %d groups, %d plain, %d with %s flops, %d with %s flops" [dict size $spare_groups] \
  [llength [dict get $spare_supply plain]] [llength [dict get $spare_supply band]] $spare_band_clock \
  [llength [dict get $spare_supply rest]] $spare_rest_clock]

# Find the link band
# It runs the core's height, as wide as the link units' seeded cells lie.
# Cells inside it count for the band clock, all others for the rest.
set band_x0 ""
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [regexp $spare_band_units [$inst getName]]} {
    set box [$inst getBBox]
    if {$band_x0 eq ""} {
      set band_x0 [$box xMin]
      set band_x1 [$box xMax]
    }
    set band_x0 [expr {min($band_x0, [$box xMin])}]
    set band_x1 [expr {max($band_x1, [$box xMax])}]
  }
}
if {$band_x0 eq ""} {
  error "spares: no seeded cell matches $spare_band_units"
}
set band_x0 [expr {$band_x0 / double($dbu)}]
set band_x1 [expr {$band_x1 / double($dbu)}]
puts [format "spares: link band from x %.1f to %.1f um" $band_x0 $band_x1]
proc spare_in_band {x y} {
  global band_x0 band_x1
  return [expr {$x >= $band_x0 && $x <= $band_x1}]
}

# Bin the seeded function cells
array unset spare_load
array unset spare_band_load
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || ![$inst isPlaced] || [dict exists $spare_of $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key "[expr {int($x / $spare_bin)}],[expr {int($y / $spare_bin)}]"
  incr spare_load($key)
  if {[spare_in_band $x $y]} {
    incr spare_band_load($key)
  }
  incr spare_cells
}
if {$spare_cells == 0} {
  error "spares: no seeded cell to serve"
}

# Bin the free rows
# Cells can end anywhere on the rows once the fences are lifted and the
# repairs add buffers (the hand-off repeaters stand beside the macros, where
# nothing is seeded), so every bin of row area is served as well.
foreach key [array names spare_load] {
  set spare_area($key) 1
}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set iy [expr {int(floor([$box yMin] / double($dbu) / $spare_bin))}]} \
      {$iy <= int(floor(([$box yMax] - 1) / double($dbu) / $spare_bin))} {incr iy} {
    for {set ix [expr {int(floor([$box xMin] / double($dbu) / $spare_bin))}]} \
        {$ix <= int(floor(([$box xMax] - 1) / double($dbu) / $spare_bin))} {incr ix} {
      set spare_area($ix,$iy) 1
    }
  }
}
foreach key [array names spare_area] {
  lassign [split $key ,] ix iy
  if {[spare_in_band [expr {($ix + 0.5) * $spare_bin}] [expr {($iy + 0.5) * $spare_bin}]]} {
    set spare_band_area($key) 1
  } else {
    set spare_rest_area($key) 1
  }
}
puts [format "spares: %d seeded cells in %d bins of %.0f um, %d bins of cells and rows to serve" $spare_cells \
  [array size spare_load] $spare_bin [array size spare_area]]

# Reach fields
# A field holds, for every bin that it serves, the distance from the bin's
# centre to the nearest site and that site's index. Fields all and flops
# serve the cells and the rows, band and rest their share of them.
proc spare_demand {field} {
  return [dict get {lattice spare_load all spare_area flops spare_area band spare_band_area rest spare_rest_area} $field]
}
proc spare_field {name loads} {
  upvar #0 $loads load spare_reach_$name reach spare_owner_$name owner
  array unset reach
  array unset owner
  foreach key [array names load] {
    set reach($key) 1e9
    set owner($key) -1
  }
}

proc spare_visit {name index x y radius} {
  upvar #0 spare_reach_$name reach spare_owner_$name owner
  set step $::spare_bin
  set ix0 [expr {int(floor(($x - $radius) / $step))}]
  set ix1 [expr {int(floor(($x + $radius) / $step))}]
  set iy0 [expr {int(floor(($y - $radius) / $step))}]
  set iy1 [expr {int(floor(($y + $radius) / $step))}]
  for {set ix [expr {max($ix0, 0)}]} {$ix <= $ix1} {incr ix} {
    set dx [expr {($ix + 0.5) * $step - $x}]
    for {set iy [expr {max($iy0, 0)}]} {$iy <= $iy1} {incr iy} {
      if {![info exists reach($ix,$iy)]} {
        continue
      }
      set distance [expr {hypot($dx, ($iy + 0.5) * $step - $y)}]
      if {$distance < $reach($ix,$iy)} {
        set reach($ix,$iy) $distance
        set owner($ix,$iy) $index
      }
    }
  }
}

proc spare_worst {name} {
  upvar #0 spare_reach_$name reach
  set worst -1.0
  set where ""
  foreach {key distance} [array get reach] {
    if {$distance > $worst} {
      set worst $distance
      set where $key
    }
  }
  return [list $worst $where]
}

proc spare_bin_center {key} {
  lassign [split $key ,] ix iy
  return [list [expr {($ix + 0.5) * $::spare_bin}] [expr {($iy + 0.5) * $::spare_bin}]]
}

# Sum the cells that each site of a field serves
# Returns a dict of site index to the count, weighted x and weighted y.
proc spare_served {name loads} {
  upvar #0 $loads load spare_owner_$name owner
  set served [dict create]
  foreach {key site} [array get owner] {
    if {$site < 0} {
      continue
    }
    if {![info exists load($key)]} {
      continue
    }
    lassign [spare_bin_center $key] x y
    set count $load($key)
    if {[dict exists $served $site]} {
      lassign [dict get $served $site] total sum_x sum_y
    } else {
      lassign {0 0.0 0.0} total sum_x sum_y
    }
    dict set served $site [list [expr {$total + $count}] [expr {$sum_x + $count * $x}] [expr {$sum_y + $count * $y}]]
  }
  return $served
}

# Collect the free row spans
# Rows are indexed from the lowest; each holds its spans and the spans that
# fixed cells and placed groups take.
set spare_row_origin ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$spare_row_origin eq "" || $y < $spare_row_origin} {
    set spare_row_origin $y
  }
}
set spare_site_origin [[$block getCoreArea] xMin]
array unset spare_row_spans
array unset spare_row_orient
array unset spare_row_busy
foreach row [$block getRows] {
  set box [$row getBBox]
  set k [expr {([$box yMin] - $spare_row_origin) / $row_step}]
  lappend spare_row_spans($k) [list [$box xMin] [$box xMax]]
  set spare_row_orient($k) [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && ![dict exists $spare_of $inst]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
      set k [expr {($y - $spare_row_origin) / $row_step}]
      lappend spare_row_busy($k) [list [expr {[$box xMin] - $site_step}] [expr {[$box xMax] + $site_step}] fixed]
    }
  }
}

# Cut spans out of a list of spans
proc spare_cut {spans cuts} {
  foreach cut $cuts {
    lassign $cut cut_left cut_right
    set kept {}
    foreach span $spans {
      lassign $span left right
      if {$cut_right <= $left || $cut_left >= $right} {
        lappend kept $span
        continue
      }
      if {$cut_left > $left} {
        lappend kept [list $left $cut_left]
      }
      if {$cut_right < $right} {
        lappend kept [list $cut_right $right]
      }
    }
    set spans $kept
  }
  return $spans
}

# Intersect two lists of spans
proc spare_common {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set left [expr {max([lindex $a 0], [lindex $b 0])}]
      set right [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$right > $left} {
        lappend result [list $left $right]
      }
    }
  }
  return $result
}

# Find a legal spot for a cluster near a point
# The cluster's box, grown by spare_clearance on every side, must lie on
# rows, which keeps it off the macros, their halos and the core edges, and
# its own rows must be free of fixed cells and other groups. Returns the
# left edge, the lowest row and the distance of the cluster's centre from
# the point, or nothing.
proc spare_spot {x y width rows} {
  global spare_row_spans spare_row_busy spare_row_origin row_step site_step spare_site_origin dbu spare_clearance
  set clearance [expr {round($spare_clearance * $dbu)}]
  set margin [expr {int(ceil(double($clearance) / $row_step))}]
  set want_x [expr {round($x * $dbu - $width / 2.0)}]
  set center_k [expr {round(($y * $dbu - $spare_row_origin) / double($row_step) - $rows / 2.0)}]
  set best ""
  for {set step 0} {$step < 4000} {incr step} {
    set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
    if {$best ne "" && (abs($offset) - $rows) * $row_step / double($dbu) > [lindex $best 2]} {
      break
    }
    set k0 [expr {$center_k + $offset}]
    set free {{-1000000000 1000000000}}
    for {set k [expr {$k0 - $margin}]} {$k < $k0 + $rows + $margin && [llength $free] > 0} {incr k} {
      if {![info exists spare_row_spans($k)]} {
        set free {}
        break
      }
      set spans {}
      foreach span $spare_row_spans($k) {
        lappend spans [list [expr {[lindex $span 0] + $clearance}] [expr {[lindex $span 1] - $clearance}]]
      }
      set free [spare_common $free $spans]
      if {$k >= $k0 && $k < $k0 + $rows && [info exists spare_row_busy($k)]} {
        set free [spare_cut $free $spare_row_busy($k)]
      }
    }
    foreach span $free {
      lassign $span left right
      set left [expr {$spare_site_origin + int(ceil(double($left - $spare_site_origin) / $site_step)) * $site_step}]
      set right [expr {$spare_site_origin + int(floor(double($right - $spare_site_origin) / $site_step)) * $site_step}]
      if {$right - $left < $width} {
        continue
      }
      set cx [expr {$spare_site_origin + round(double($want_x - $spare_site_origin) / $site_step) * $site_step}]
      set cx [expr {min(max($cx, $left), $right - $width)}]
      set center_x [expr {($cx + $width / 2.0) / $dbu}]
      set center_y [expr {($spare_row_origin + ($k0 + $rows / 2.0) * $row_step) / double($dbu)}]
      set distance [expr {hypot($center_x - $x, $center_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $cx $k0 $distance $center_x $center_y]
      }
    }
  }
  return $best
}

# Take a spot's rows for a site, or give them back
proc spare_take {index spot width rows} {
  global spare_row_busy site_step
  lassign $spot cx k0
  for {set k $k0} {$k < $k0 + $rows} {incr k} {
    lappend spare_row_busy($k) [list [expr {$cx - $site_step}] [expr {$cx + $width + $site_step}] $index]
  }
}

proc spare_release {index} {
  global spare_row_busy
  foreach k [array names spare_row_busy] {
    set kept {}
    foreach entry $spare_row_busy($k) {
      if {[lindex $entry 2] ne $index} {
        lappend kept $entry
      }
    }
    set spare_row_busy($k) $kept
  }
}

# Pack a group into rows
# Each flop, clock gate and four-input cell gets a free site on each side
# inside the cluster, since fixed cells are never moved to make room for
# their padding. Cells go to the shortest row, widest first, over as many
# rows as make the cluster about square.
proc spare_pack {insts} {
  global padded_masters site_step row_step yield_pad_sites
  set units {}
  set total 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set pad [expr {[lsearch -exact $padded_masters [[$inst getMaster] getName]] >= 0 ? $yield_pad_sites * $site_step : 0}]
    lappend units [list [expr {$width + 2 * $pad}] $pad $inst]
    incr total [expr {$width + 2 * $pad}]
  }
  set rows [expr {max(1, round(sqrt(double($total) / $row_step)))}]
  set fill [lrepeat $rows 0]
  set placed [lrepeat $rows {}]
  foreach unit [lsort -integer -decreasing -index 0 $units] {
    lassign $unit width pad inst
    set shortest 0
    for {set r 1} {$r < $rows} {incr r} {
      if {[lindex $fill $r] < [lindex $fill $shortest]} {
        set shortest $r
      }
    }
    set x [lindex $fill $shortest]
    lset placed $shortest [concat [lindex $placed $shortest] [list [list $inst [expr {$x + $pad}]]]]
    lset fill $shortest [expr {$x + $width}]
  }
  return [list [tcl::mathfunc::max {*}$fill] $rows $placed]
}

# Cluster sizes of a plain and a flop group
set spare_size [dict create]
dict for {kind groups} $spare_supply {
  if {[llength $groups] > 0} {
    lassign [spare_pack [dict get $spare_groups [lindex $groups 0]]] width rows
    dict set spare_size $kind [list $width $rows]
  }
}
if {![dict exists $spare_size band] && [dict exists $spare_size rest]} {
  dict set spare_size band [dict get $spare_size rest]
}
if {![dict exists $spare_size rest] && [dict exists $spare_size band]} {
  dict set spare_size rest [dict get $spare_size band]
}
if {![dict exists $spare_size band]} {
  error "spares: no group holds flops"
}
set spare_flop_size [dict get $spare_size band]
set spare_plain_size [expr {[dict exists $spare_size plain] ? [dict get $spare_size plain] : $spare_flop_size}]

# Sites
# Each site has a kind (plain, band or rest), the target point, its spot
# and its cluster's centre.
set spare_sites {}
set spare_next_site 0
proc spare_add {kind x y} {
  global spare_sites spare_site_kind spare_site_spot spare_site_center spare_flop_size spare_plain_size
  set index [incr ::spare_next_site]
  lassign [expr {$kind eq "plain" ? $spare_plain_size : $spare_flop_size}] width rows
  set spot [spare_spot $x $y $width $rows]
  if {$spot eq ""} {
    error [format "spares: no legal spot for a %s group near (%.1f, %.1f)" $kind $x $y]
  }
  spare_take $index $spot $width $rows
  lappend spare_sites $index
  set spare_site_kind($index) $kind
  set spare_site_spot($index) $spot
  set spare_site_center($index) [lrange $spot 3 4]
  return $index
}

# Cluster size of a site's kind
proc spare_size_of {index} {
  global spare_site_kind spare_flop_size spare_plain_size
  return [expr {$spare_site_kind($index) eq "plain" ? $spare_plain_size : $spare_flop_size}]
}

# Give a site a new spot near a point
proc spare_place {index x y} {
  global spare_site_spot spare_site_center
  lassign [spare_size_of $index] width rows
  set spot [spare_spot $x $y $width $rows]
  if {$spot eq ""} {
    error [format "spares: no legal spot for a group near (%.1f, %.1f)" $x $y]
  }
  spare_take $index $spot $width $rows
  set spare_site_spot($index) $spot
  set spare_site_center($index) [lrange $spot 3 4]
}

# Nearest bin with cells, searched in rings out to a radius
proc spare_nearest_bin {x y radius} {
  upvar #0 spare_load load
  set step $::spare_bin
  set ix [expr {int(floor($x / $step))}]
  set iy [expr {int(floor($y / $step))}]
  set best ""
  set best_distance 1e9
  for {set ring 0} {($ring - 1) * $step <= $radius && ($ring - 1) * $step <= $best_distance} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring || ![info exists load([expr {$ix + $dx}],[expr {$iy + $dy}])]} {
          continue
        }
        lassign [spare_bin_center "[expr {$ix + $dx}],[expr {$iy + $dy}]"] bx by
        set distance [expr {hypot($bx - $x, $by - $y)}]
        if {$distance < $best_distance && $distance <= $radius} {
          set best_distance $distance
          set best [list $bx $by]
        }
      }
    }
  }
  return $best
}

# Farthest of a list of bins from a point
proc spare_farthest {keys x y} {
  set worst 0.0
  foreach key $keys {
    lassign [spare_bin_center $key] bx by
    set worst [expr {max($worst, hypot($bx - $x, $by - $y))}]
  }
  return $worst
}

# Cover a site's cells in its fields
# Field all holds the distance to any group, flops to any flop group, and
# band and rest to the flop groups of that clock once they are known.
proc spare_cover {index radius} {
  global spare_site_kind spare_site_center
  lassign $spare_site_center($index) x y
  spare_visit all $index $x $y $radius
  if {$spare_site_kind($index) ne "plain"} {
    spare_visit flops $index $x $y $radius
  }
  if {$spare_site_kind($index) in {band rest}} {
    spare_visit $spare_site_kind($index) $index $x $y $radius
  }
}

# Largest distance left in any field, which bounds what a new site changes
proc spare_reach_bound {} {
  set bound 0.0
  foreach field {all flops band rest} {
    if {[array exists ::spare_reach_$field]} {
      set bound [expr {max($bound, [lindex [spare_worst $field] 0])}]
    }
  }
  return [expr {min($bound, $::die_reach)}]
}

# Count the bins out of reach that a site at a point would serve
proc spare_gain {field x y target} {
  upvar #0 spare_reach_$field reach
  set step $::spare_bin
  set gain 0
  set ix0 [expr {int(floor(($x - $target) / $step))}]
  set ix1 [expr {int(floor(($x + $target) / $step))}]
  set iy0 [expr {int(floor(($y - $target) / $step))}]
  set iy1 [expr {int(floor(($y + $target) / $step))}]
  for {set ix [expr {max($ix0, 0)}]} {$ix <= $ix1} {incr ix} {
    set dx [expr {($ix + 0.5) * $step - $x}]
    for {set iy [expr {max($iy0, 0)}]} {$iy <= $iy1} {incr iy} {
      if {[info exists reach($ix,$iy)] && $reach($ix,$iy) > $target &&
          hypot($dx, ($iy + 0.5) * $step - $y) <= $target} {
        incr gain
      }
    }
  }
  return $gain
}

# Best point within the target of a bin
# The point on a grid round the bin that brings the most bins into reach.
proc spare_best_spot {field x y target} {
  set grid [expr {$target / 6.0}]
  set best [list $x $y]
  set most -1
  for {set dx -5} {$dx <= 5} {incr dx} {
    for {set dy -5} {$dy <= 5} {incr dy} {
      if {hypot($dx, $dy) > 4.5} {
        continue
      }
      set cx [expr {$x + $dx * $grid}]
      set cy [expr {$y + $dy * $grid}]
      set gain [spare_gain $field $cx $cy $target]
      if {$gain > $most} {
        set most $gain
        set best [list $cx $cy]
      }
    }
  }
  return $best
}

# Add sites where cells are still out of reach
# Each new site serves the farthest bin of a field from its best point,
# until the field's worst distance meets the target. A trial only marks the
# field, to count what a clock would need. A site that brings its bin no
# nearer means the bin cannot be served.
proc spare_insert {field kind target {trial 0}} {
  global spare_limit
  upvar #0 spare_reach_$field reach
  set added 0
  while 1 {
    lassign [spare_worst $field] worst where
    if {$worst <= $target} {
      return $added
    }
    if {$added >= $spare_limit} {
      error [format "spares: %d sites added and a cell is still %.1f um from field %s" $added $worst $field]
    }
    lassign [spare_bin_center $where] x y
    set best [spare_best_spot $field $x $y $target]
    if {!$trial} {
      lassign [expr {$kind eq "plain" ? $::spare_plain_size : $::spare_flop_size}] width rows
      set spot [spare_spot {*}$best $width $rows]
      if {$spot eq "" || hypot([lindex $spot 3] - $x, [lindex $spot 4] - $y) >= $worst} {
        set best [list $x $y]
      }
    }
    if {$trial} {
      spare_visit $field -1 {*}$best $worst
    } else {
      spare_cover [spare_add $kind {*}$best] [spare_reach_bound]
    }
    if {$reach($where) >= $worst} {
      error [format "spares: no spot brings the cells at (%.1f, %.1f) nearer than %.1f um" $x $y $worst]
    }
    incr added
  }
}

# Sites in buckets of 100 um, for the nearest site but one
proc spare_site_grid {} {
  global spare_sites spare_site_center spare_site_grid
  array unset spare_site_grid
  foreach index $spare_sites {
    lassign $spare_site_center($index) x y
    lappend spare_site_grid([expr {int(floor($x / 100.0))}],[expr {int(floor($y / 100.0))}]) $index
  }
}
proc spare_second {x y skip kinds radius} {
  global spare_site_grid spare_site_center spare_site_kind
  set best 1e9
  set owner -1
  set reach [expr {int(ceil($radius / 100.0))}]
  set gx [expr {int(floor($x / 100.0))}]
  set gy [expr {int(floor($y / 100.0))}]
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      if {![info exists spare_site_grid([expr {$gx + $dx}],[expr {$gy + $dy}])]} {
        continue
      }
      foreach index $spare_site_grid([expr {$gx + $dx}],[expr {$gy + $dy}]) {
        if {$index == $skip || $spare_site_kind($index) ni $kinds} {
          continue
        }
        lassign $spare_site_center($index) sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best} {
          set best $distance
          set owner $index
        }
      }
    }
  }
  return [list $best $owner]
}

# Drop what the reach does not need
# Sites go in order of the fewest bins served. A flop site whose field keeps
# its reach without it becomes a plain site, and a plain site whose cells
# all keep theirs is removed.
proc spare_prune {field kinds keep_kinds target} {
  global spare_sites spare_site_kind
  upvar #0 spare_reach_$field reach spare_owner_$field owner
  spare_site_grid
  set own [dict create]
  foreach {key site} [array get owner] {
    dict lappend own $site $key
  }
  set order {}
  foreach index $spare_sites {
    if {$spare_site_kind($index) in $kinds} {
      lappend order [list [expr {[dict exists $own $index] ? [llength [dict get $own $index]] : 0}] $index]
    }
  }
  set dropped {}
  foreach entry [lsort -integer -index 0 $order] {
    set index [lindex $entry 1]
    set keys [expr {[dict exists $own $index] ? [dict get $own $index] : {}}]
    set moves {}
    set keep 0
    foreach key $keys {
      lassign [spare_bin_center $key] x y
      lassign [spare_second $x $y $index $keep_kinds $target] distance other
      if {$distance > $target} {
        set keep 1
        break
      }
      lappend moves $key $distance $other
    }
    if {$keep} {
      continue
    }
    foreach {key distance other} $moves {
      set reach($key) $distance
      set owner($key) $other
      dict lappend own $other $key
    }
    lappend dropped $index
    set spare_site_kind($index) [expr {$field eq "all" ? "dropped" : "plain"}]
  }
  return $dropped
}

# Find where a group serves most cells
# Returns the point halfway from the site that serves most cells of a field
# to the farthest of them.
proc spare_heaviest {field loads} {
  global spare_site_center
  upvar #0 spare_reach_$field reach spare_owner_$field owner
  set heaviest ""
  set most -1
  dict for {index entry} [spare_served $field $loads] {
    if {[lindex $entry 0] > $most} {
      set most [lindex $entry 0]
      set heaviest $index
    }
  }
  set far ""
  set far_distance -1
  foreach {key site} [array get owner] {
    if {$site == $heaviest && $reach($key) > $far_distance} {
      set far_distance $reach($key)
      set far $key
    }
  }
  lassign [spare_bin_center $far] x y
  lassign $spare_site_center($heaviest) site_x site_y
  return [list [expr {($x + $site_x) / 2.0}] [expr {($y + $site_y) / 2.0}]]
}

proc spare_count {kind} {
  global spare_sites spare_site_kind
  return [llength [lmap index $spare_sites {expr {$spare_site_kind($index) eq $kind ? $index : [continue]}}]]
}

# Move sites to the centres of the cells they serve
# Each round gives every bin of the field to its nearest site and moves
# each site of the given kinds to the centre of the smallest circle round
# its bins, by the steps of Badoiu and Clarkson, so that the field's worst
# distance falls. A site that serves no bin goes to the worst bin. The
# sites of the best round are kept.
proc spare_refine {field kinds rounds radius} {
  global spare_sites spare_site_kind spare_site_center spare_site_spot
  set best ""
  for {set round 0} {$round <= $rounds} {incr round} {
    spare_field $field [spare_demand $field]
    foreach index $spare_sites {
      if {$field eq "all" || $spare_site_kind($index) in $kinds} {
        lassign $spare_site_center($index) x y
        spare_visit $field $index $x $y $radius
      }
    }
    lassign [spare_worst $field] worst where
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst [lmap index $spare_sites {list $index $spare_site_spot($index) $spare_site_center($index)}]]
    }
    if {$round == $rounds} {
      break
    }
    set own [dict create]
    foreach {key site} [array get ::spare_owner_$field] {
      if {$site >= 0} {
        dict lappend own $site $key
      }
    }
    set targets {}
    foreach index $spare_sites {
      if {$spare_site_kind($index) ni $kinds} {
        continue
      }
      if {![dict exists $own $index]} {
        lappend targets $index [spare_bin_center $where]
        continue
      }
      set keys [dict get $own $index]
      lassign $spare_site_center($index) x y
      for {set step 0} {$step < 16} {incr step} {
        set far_distance -1
        foreach key $keys {
          lassign [spare_bin_center $key] bx by
          set distance [expr {hypot($bx - $x, $by - $y)}]
          if {$distance > $far_distance} {
            set far_distance $distance
            set far [list $bx $by]
          }
        }
        set x [expr {$x + ([lindex $far 0] - $x) / ($step + 2.0)}]
        set y [expr {$y + ([lindex $far 1] - $y) / ($step + 2.0)}]
      }
      lappend targets $index [list $x $y]
    }
    foreach {index point} $targets {
      spare_release $index
    }
    foreach {index point} $targets {
      spare_place $index {*}$point
    }
  }
  foreach entry [lindex $best 1] {
    lassign $entry index spot center
    spare_release $index
  }
  foreach entry [lindex $best 1] {
    lassign $entry index spot center
    set spare_site_spot($index) $spot
    set spare_site_center($index) $center
    lassign [spare_size_of $index] width rows
    spare_take $index $spot $width $rows
  }
  spare_field $field [spare_demand $field]
  foreach index $spare_sites {
    if {$field eq "all" || $spare_site_kind($index) in $kinds} {
      lassign $spare_site_center($index) x y
      spare_visit $field $index $x $y $radius
    }
  }
  return [lindex $best 0]
}

# Remove every site of some kinds
proc spare_clear {kinds} {
  global spare_sites spare_site_kind
  foreach index $spare_sites {
    if {$spare_site_kind($index) in $kinds} {
      spare_release $index
      set spare_site_kind($index) dropped
    }
  }
  set spare_sites [lmap index $spare_sites {expr {$spare_site_kind($index) eq "dropped" ? [continue] : $index}}]
}

# Cover the cells from the lattice's points of one kind
# The points become sites, the farthest cells get sites of their own until
# every cell of the field is within the target, and the sites that the
# target does not need are dropped. Returns the count of sites of the kind.
proc spare_cover_field {field kind keep_kinds target radius} {
  global spare_sites spare_site_kind spare_lattice_pitch spare_seed_reach spare_seed_flop_reach
  spare_clear $kind
  spare_field $field [spare_demand $field]
  if {$kind eq "plain"} {
    set points [lindex [spare_lattice [expr {$spare_lattice_pitch * $target / $spare_seed_reach}]] 1]
  } else {
    set points [lindex [spare_lattice [expr {$spare_lattice_pitch * $target / $spare_seed_flop_reach}]] 0]
  }
  foreach index $spare_sites {
    if {$field eq "all" || $spare_site_kind($index) in $keep_kinds} {
      lassign $::spare_site_center($index) x y
      spare_visit $field $index $x $y $radius
    }
  }
  foreach point $points {
    set index [spare_add $kind {*}$point]
    lassign $::spare_site_center($index) x y
    spare_visit $field $index $x $y $radius
  }
  set added [spare_insert $field $kind $target]
  set dropped [spare_prune $field $kind $keep_kinds $target]
  foreach index $dropped {
    spare_release $index
    set spare_site_kind($index) dropped
  }
  set spare_sites [lmap index $spare_sites {expr {$spare_site_kind($index) eq "dropped" ? [continue] : $index}}]
  puts [format "spares: %d %s sites from the lattice, %d added and %d dropped serve every cell within %.0f um" \
    [llength $points] $kind $added [llength $dropped] $target]
  return [spare_count $kind]
}

# Find the smallest target that a supply meets
# Targets rise from the seed target in steps up to the limit, and the
# first one whose cover needs no more sites than the supply is kept.
# Returns that target, or the limit where none fits, with the count that
# the seed target needs.
proc spare_fit_target {field kind keep_kinds target limit step supply radius} {
  set first ""
  while 1 {
    set need [spare_cover_field $field $kind $keep_kinds $target $radius]
    if {$first eq ""} {
      set first $need
    }
    if {$need <= $supply || $target + $step > $limit + 0.001} {
      return [list $target $first]
    }
    set target [expr {$target + $step}]
  }
}

# Remove sites down to a count
# Each round removes the site whose cells would be left farthest from the
# next site, and hands its bins on.
proc spare_reduce {field kind keep_kinds count radius} {
  global spare_sites spare_site_kind spare_site_center
  upvar #0 spare_reach_$field reach spare_owner_$field owner
  spare_site_grid
  set own [dict create]
  foreach {key site} [array get owner] {
    dict lappend own $site $key
  }
  set cost [dict create]
  foreach index $spare_sites {
    if {$spare_site_kind($index) eq $kind} {
      dict set cost $index [spare_removal $own $index $keep_kinds $radius]
    }
  }
  set removed 0
  while {[spare_count $kind] > $count} {
    set cheapest ""
    dict for {index value} $cost {
      if {$cheapest eq "" || $value < [dict get $cost $cheapest]} {
        set cheapest $index
      }
    }
    set spare_site_kind($cheapest) dropped
    spare_release $cheapest
    dict unset cost $cheapest
    if {[dict exists $own $cheapest]} {
      foreach key [dict get $own $cheapest] {
        lassign [spare_bin_center $key] x y
        lassign [spare_second $x $y $cheapest $keep_kinds $radius] distance other
        set reach($key) $distance
        set owner($key) $other
        if {$other >= 0} {
          dict lappend own $other $key
        }
      }
      dict unset own $cheapest
    }
    lassign $spare_site_center($cheapest) cx cy
    dict for {index value} $cost {
      lassign $spare_site_center($index) x y
      if {hypot($x - $cx, $y - $cy) < 2.0 * $radius} {
        dict set cost $index [spare_removal $own $index $keep_kinds $radius]
      }
    }
    incr removed
  }
  set spare_sites [lmap index $spare_sites {expr {$spare_site_kind($index) eq "dropped" ? [continue] : $index}}]
  return $removed
}

# Distance that a site's bins would have to the next site
proc spare_removal {own index keep_kinds radius} {
  set worst 0.0
  if {[dict exists $own $index]} {
    foreach key [dict get $own $index] {
      lassign [spare_bin_center $key] x y
      set worst [expr {max($worst, [lindex [spare_second $x $y $index $keep_kinds $radius] 0])}]
    }
  }
  return $worst
}

# Lay the hexagonal lattice over the core
# The lattice's covering radius is its pitch over the square root of 3.
# Points of even index on both axes form the sub-lattice of double pitch,
# which takes the flop groups. Returns the flop points and the plain ones.
proc spare_lattice {pitch} {
  global core_x0 core_y0 core_x1 core_y1 spare_load spare_bin spare_move spare_density_pull
  set lattice_radius [expr {$pitch / sqrt(3.0)}]
  set row_pitch [expr {$pitch * sqrt(3.0) / 2.0}]
  set lattice {}
  for {set j 0} {$core_y0 + ($j + 0.5) * $row_pitch <= $core_y1} {incr j} {
    set y [expr {$core_y0 + ($j + 0.5) * $row_pitch}]
    for {set i [expr {-$j / 2 - 1}]} {$core_x0 + ($i + 0.5) * $pitch + $j * $pitch / 2.0 <= $core_x1} {incr i} {
      set x [expr {$core_x0 + ($i + 0.5) * $pitch + $j * $pitch / 2.0}]
      if {$x >= $core_x0} {
        lappend lattice [list $x $y [expr {$i % 2 == 0 && $j % 2 == 0}]]
      }
    }
  }

  # Drop points with no cell near and move points off empty ground
  # A point on a macro, in a halo or outside the rows goes to the nearest
  # bin that holds cells, if one lies within spare_move of it. Farther
  # points are dropped, because the sites added later serve such edges with
  # fewer groups.
  set points {}
  foreach point $lattice {
    lassign $point x y sub
    if {![info exists spare_load([expr {int(floor($x / $spare_bin))}],[expr {int(floor($y / $spare_bin))}])]} {
      set near [spare_nearest_bin $x $y $spare_move]
      if {$near eq ""} {
        continue
      }
      lassign $near x y
    }
    lappend points [list $x $y $sub]
  }

  # Pull each point toward the cells it serves
  # A point moves toward the centre of its cells by spare_density_pull of
  # the way, less where that would take it farther than the lattice's
  # radius from any of them.
  spare_field lattice spare_load
  set index 0
  foreach point $points {
    lassign $point x y
    spare_visit lattice $index $x $y [expr {2.0 * $pitch}]
    incr index
  }
  set own [dict create]
  foreach {key site} [array get ::spare_owner_lattice] {
    if {$site >= 0} {
      dict lappend own $site $key
    }
  }
  set flop_points {}
  set plain_points {}
  set index 0
  foreach point $points {
    lassign $point x y sub
    if {[dict exists $own $index]} {
      set keys [dict get $own $index]
      set count 0
      set sum_x 0.0
      set sum_y 0.0
      foreach key $keys {
        lassign [spare_bin_center $key] bx by
        set cells $spare_load($key)
        incr count $cells
        set sum_x [expr {$sum_x + $cells * $bx}]
        set sum_y [expr {$sum_y + $cells * $by}]
      }
      set limit [expr {max($lattice_radius, [spare_farthest $keys $x $y])}]
      set share $spare_density_pull
      for {set try 0} {$try < 4} {incr try} {
        set new_x [expr {$x + $share * ($sum_x / $count - $x)}]
        set new_y [expr {$y + $share * ($sum_y / $count - $y)}]
        if {[spare_farthest $keys $new_x $new_y] <= $limit} {
          set x $new_x
          set y $new_y
          break
        }
        set share [expr {$share / 2.0}]
      }
    }
    if {$sub} {
      lappend flop_points [list $x $y]
    } else {
      lappend plain_points [list $x $y]
    }
    incr index
  }
  array unset ::spare_reach_lattice
  array unset ::spare_owner_lattice
  puts [format "spares: lattice of %.0f um pitch, %d points, %d kept on cells, %d of them on the double pitch" \
    $pitch [llength $lattice] [llength $points] [llength $flop_points]]
  return [list $flop_points $plain_points]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_reach [expr {hypot($core_x1 - $core_x0, $core_y1 - $core_y0)}]
set spare_limit [dict size $spare_groups]

# Serve every cell from a flop site
# The flop groups of both clocks count here, so that every cell has a spare
# flop in reach. Groups beyond what the target needs go where each flop
# group serves most cells, and the sites are then moved to their cells'
# centres.
set spare_sites {}
set band_supply [llength [dict get $spare_supply band]]
set rest_supply [llength [dict get $spare_supply rest]]
set flop_supply [expr {$band_supply + $rest_supply}]
lassign [spare_fit_target flops flop flop $spare_seed_flop_reach $spare_flop_reach \
  $spare_target_step $flop_supply [expr {2.0 * $spare_flop_reach}]] flop_target flop_need
if {[spare_count flop] > $flop_supply} {
  puts "spares: [spare_reduce flops flop flop $flop_supply [expr {2.0 * $spare_flop_reach}]] flop sites removed down to the supply"
}
spare_field flops spare_area
foreach index $spare_sites {
  lassign $spare_site_center($index) x y
  spare_visit flops $index $x $y $die_reach
}
for {set used [spare_count flop]} {$used < $flop_supply} {incr used} {
  set index [spare_add flop {*}[spare_heaviest flops spare_load]]
  lassign $spare_site_center($index) x y
  spare_visit flops $index $x $y [spare_reach_bound]
}
set flop_reach [spare_refine flops flop $spare_refine_rounds [expr {2.0 * $flop_target}]]

# Give each flop site the clock of most of its cells
# Where one clock has more such sites than groups, the sites with the
# smallest share of its cells take the other clock, the nearest to the
# link band first.
set band_share [dict create]
set band_total [dict create]
foreach {key site} [array get spare_owner_flops] {
  if {$site >= 0 && [info exists spare_load($key)]} {
    dict incr band_total $site $spare_load($key)
    if {[info exists spare_band_load($key)]} {
      dict incr band_share $site $spare_band_load($key)
    }
  }
}
set ranked {}
foreach index $spare_sites {
  set total [expr {[dict exists $band_total $index] ? [dict get $band_total $index] : 0}]
  set band [expr {[dict exists $band_share $index] ? [dict get $band_share $index] : 0}]
  lassign $spare_site_center($index) x y
  set outside [expr {max(0.0, $band_x0 - $x, $x - $band_x1)}]
  lappend ranked [list [expr {($total > 0 ? double($band) / $total : 0.0) - $outside / 1e6}] $index]
}
set band_used 0
set rest_used 0
set remaining [llength $ranked]
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry share index
  if {$band_used < $band_supply && ($share > 0.5 || $rest_used + $remaining > $rest_supply)} {
    set spare_site_kind($index) band
    incr band_used
  } else {
    set spare_site_kind($index) rest
    incr rest_used
  }
  incr remaining -1
}

# Count the flop groups that each clock needs for its own cells
# A trial cover from the sites of each clock counts the sites that its own
# cells would need at the flop target.
set spare_need [dict create]
foreach domain {band rest} {
  spare_field $domain spare_${domain}_area
  foreach index $spare_sites {
    if {$spare_site_kind($index) eq $domain} {
      lassign $spare_site_center($index) x y
      spare_visit $domain $index $x $y $die_reach
    }
  }
  dict set spare_need ${domain}_reach [lindex [spare_worst $domain] 0]
  dict set spare_need $domain [expr {[spare_count $domain] + [spare_insert $domain $domain $flop_target 1]}]
}
puts [format "spares: each clock's own cells need %d %s and %d %s flop groups within %.0f um, the netlist has %d and %d" \
  [dict get $spare_need band] $spare_band_clock [dict get $spare_need rest] $spare_rest_clock $flop_target \
  $band_supply $rest_supply]

# Serve every cell from a site of any kind
# The flop sites stay where they are, and the plain sites complete them.
set plain_supply [llength [dict get $spare_supply plain]]
lassign [spare_fit_target all plain {plain band rest} $spare_seed_reach $spare_cell_reach \
  [expr {$spare_target_step / 2.0}] $plain_supply [expr {2.0 * $spare_cell_reach}]] cell_target plain_need
if {[spare_count plain] > $plain_supply} {
  puts "spares: [spare_reduce all plain {plain band rest} $plain_supply [expr {2.0 * $spare_cell_reach}]] plain sites removed down to the supply"
}
spare_field all spare_area
foreach index $spare_sites {
  lassign $spare_site_center($index) x y
  spare_visit all $index $x $y $die_reach
}
for {set used [spare_count plain]} {$used < $plain_supply} {incr used} {
  set index [spare_add plain {*}[spare_heaviest all spare_load]]
  lassign $spare_site_center($index) x y
  spare_visit all $index $x $y [spare_reach_bound]
}
set cell_reach [spare_refine all plain $spare_refine_rounds [expr {2.0 * $cell_target}]]

# Report the plan
puts [format "spares: the seed targets of %.0f and %.0f um need %d groups, %d of them with flops, the netlist has %d and %d" \
  $spare_seed_reach $spare_seed_flop_reach [expr {$plain_need + $flop_need}] $flop_need $spare_limit $flop_supply]
puts [format "spares: planned reach over the cells and rows %.1f um to a group and %.1f um to a flop group" $cell_reach $flop_reach]
puts [format "spares: planned reach over the cells and rows %.1f um in the link band to a %s flop group, %.1f um elsewhere to a %s flop group" \
  [dict get $spare_need band_reach] $spare_band_clock [dict get $spare_need rest_reach] $spare_rest_clock]
if {$cell_reach > $spare_cell_reach || $flop_reach > $spare_flop_reach} {
  error [format "spares: %d groups, %d of them with flops, cannot serve every seeded cell within %.0f and %.0f um" \
    $spare_limit $flop_supply $spare_cell_reach $spare_flop_reach]
}
if {$cell_reach > $spare_seed_reach || $flop_reach > $spare_seed_flop_reach} {
  puts "spares: warning: the groups serve the seeds short of the seed targets"
}
if {[dict get $spare_need band] > $band_supply || [dict get $spare_need rest] > $rest_supply} {
  puts "spares: warning: some cells have no spare flop of their own clock within [format %.0f $flop_target] um"
}

# Give the groups their sites
set spare_group_of [dict create]
foreach kind {band rest plain} {
  set groups [dict get $spare_supply $kind]
  foreach index $spare_sites {
    if {$spare_site_kind($index) eq $kind} {
      dict set spare_group_of $index [lindex $groups 0]
      set groups [lrange $groups 1 end]
    }
  }
}

# Place each group's cells as a cluster at its spot
# Each cell takes its row's orientation and is fixed. The combinational
# cells and ties are also kept from the repairs; the flops and the clock
# gate are not, because the tree builder must reconnect their clock pins.
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_placed 0
set spare_per_clock [dict create]
dict for {index group} $spare_group_of {
  lassign [spare_pack [dict get $spare_groups $group]] width rows placed
  lassign $spare_site_spot($index) cx k0
  lassign [expr {[dict get $spare_clock $group] eq "" ? $spare_plain_size : $spare_flop_size}] spot_width spot_rows
  if {$width > $spot_width || $rows > $spot_rows} {
    error "spares: $group does not fit its spot"
  }
  set x0 $cx
  set y0 [expr {$spare_row_origin + $k0 * $row_step}]
  set x1 [expr {$cx + $width}]
  set y1 [expr {$y0 + $rows * $row_step}]

  # Make the cluster a member of the fence it lies in
  # Global placement treats a fence's area as its members' alone.
  set home NULL
  foreach entry $regions {
    lassign $entry region rx0 ry0 rx1 ry1
    if {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} {
      set home $region
    }
  }
  for {set r 0} {$r < $rows} {incr r} {
    set k [expr {$k0 + $r}]
    foreach entry [lindex $placed $r] {
      lassign $entry inst offset
      set region [$inst getRegion]
      if {$region ne "NULL" && $region ne $home} {
        $region removeInst $inst
      }
      if {$home ne "NULL" && [$inst getRegion] eq "NULL"} {
        $home addInst $inst
      }
      $inst setOrient $spare_row_orient($k)
      $inst setLocation [expr {$cx + $offset}] [expr {$spare_row_origin + $k * $row_step}]
      $inst setPlacementStatus FIRM
      if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      incr spare_placed
    }
  }
  dict incr spare_per_clock [expr {[dict get $spare_clock $group] eq "" ? "none" : [dict get $spare_clock $group]}]
}
set unplaced [expr {[dict size $spare_groups] - [dict size $spare_group_of]}]
if {$unplaced > 0} {
  error "spares: $unplaced groups got no site"
}

# Measure the reach on the seeds
# Distances run from each seeded cell's centre to the nearest spare cell's
# centre, through a grid of buckets.
proc spare_bucket_add {grid x y name} {
  upvar #0 $grid buckets
  lappend buckets([expr {int($x / $::spare_bucket)}],[expr {int($y / $::spare_bucket)}]) [list $x $y $name]
}
proc spare_bucket_nearest {grid x y} {
  upvar #0 $grid buckets
  set bx [expr {int($x / $::spare_bucket)}]
  set by [expr {int($y / $::spare_bucket)}]
  set best 1e9
  for {set ring 0} {$ring < 200 && ($ring - 1) * $::spare_bucket <= $best} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set steps [expr {abs($dx) == $ring ? [list -$ring $ring 1] : [list -$ring $ring [expr {max(1, 2 * $ring)}]]}]
      lassign $steps low high step
      for {set dy $low} {$dy <= $high} {incr dy $step} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![info exists buckets($key)]} {
          continue
        }
        foreach entry $buckets($key) {
          set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
    }
  }
  return $best
}
set spare_bucket 25.0
foreach name {spare_any spare_flops spare_band_flops spare_rest_flops} {
  array unset $name
}
foreach inst [dict keys $spare_of] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  spare_bucket_add spare_any $x $y [$inst getName]
  if {[spare_is_flop $inst]} {
    spare_bucket_add spare_flops $x $y [$inst getName]
    set clock [dict get $spare_clock [dict get $spare_of $inst]]
    spare_bucket_add [expr {$clock eq $spare_band_clock ? "spare_band_flops" : "spare_rest_flops"}] $x $y [$inst getName]
  }
}
set worst [dict create cell {0 ""} flop {0 ""} band {0 ""} rest {0 ""}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || ![$inst isPlaced] || [dict exists $spare_of $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set domain [expr {[spare_in_band $x $y] ? "band" : "rest"}]
  foreach {kind grid} [list cell spare_any flop spare_flops $domain spare_${domain}_flops] {
    set distance [spare_bucket_nearest $grid $x $y]
    if {$distance > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $distance [$inst getName]]
    }
  }
}
puts [format "spares: %d groups placed, %d cells fixed, flop groups by clock: %s" [dict size $spare_group_of] \
  $spare_placed [join [lmap {clock count} $spare_per_clock {expr {$clock eq "none" ? [continue] : "$clock $count"}}] ", "]]
puts [format "spares: worst reach on the seeds %.1f um to a spare cell (%s), %.1f um to a spare flop (%s)" \
  {*}[dict get $worst cell] {*}[dict get $worst flop]]
puts [format "spares: worst reach on the seeds %.1f um from the link band to a %s flop (%s), %.1f um from the rest to a %s flop (%s)" \
  [lindex [dict get $worst band] 0] $spare_band_clock [lindex [dict get $worst band] 1] \
  [lindex [dict get $worst rest] 0] $spare_rest_clock [lindex [dict get $worst rest] 1]]
