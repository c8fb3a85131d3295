set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]

# group mix
# Spares are RVT, the kit's lowest-leakage flavour, because they idle for the
# life of the part and a metal-only change cannot swap their Vt later. A
# spare that joins a critical path is therefore slower than its LVT twin.
set ::group_cells {
  tiehi TIEHIx1 tielo TIELOx1
  flop_0 SDFHx1 flop_1 SDFHx1 clock_gate ICGx1
  nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 xnor2 XNOR2x1
  inv_0 INVx2 inv_1 INVx2 buf BUFx2
}
set ::flavour _ASAP7_75t_R
foreach {role cell} $::group_cells {
  if {[$db findMaster $cell$::flavour] == "NULL"} {
    error "spares: no master $cell$flavour"
  }
}

proc micron {value} {
  expr {round($value * $::dbu)}
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# rows by their lower edge, and the standard-cell area they span
set ::levels [dict create]
set area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  if {$area eq ""} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $area x0 y0 x1 y1
  set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set ::level_list [lsort -integer [dict keys $::levels]]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $area area_x0 area_y0 area_x1 area_y1

# Keep-outs: the SRAMs with their halos, the soft blockages that the
# floorplan leaves in front of the pin walls and beneath the column's foot,
# and the regions of the pass-through bus's stages.
set halo_x [micron [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 1.0}]]
set halo_y [micron [expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : 1.0}]]
set ::keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    lappend macros $macro
    lappend ::keepouts $macro
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# occupied spans of each row level, from the placed instances
set ::occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $area_y0) / $::row_height)}]
  set last [expr {([$box yMax] - 1 - $area_y0) / $::row_height}]
  for {set level $first} {$level <= $last} {incr level} {
    dict lappend ::occupied [expr {$area_y0 + $level * $::row_height}] [list [$box xMin] [$box xMax]]
  }
}

# free spans of one level, between cells and keep-outs, within its rows
proc free_spans {y} {
  if {[info exists ::free($y)]} {
    return $::free($y)
  }
  set taken [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y + $::row_height && $y < $y1} {
      lappend taken [list $x0 $x1]
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set spans {}
  foreach row [dict get $::levels $y] {
    lassign $row x0 x1 orient spacing
    set start $x0
    foreach span $taken {
      lassign $span low high
      if {$high <= $start || $low >= $x1} {
        continue
      }
      if {$low > $start} {
        lappend spans [list $start $low $x0 $orient $spacing]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < $x1} {
      lappend spans [list $start $x1 $x0 $orient $spacing]
    }
  }
  set ::free($y) $spans
  return $spans
}

# legal site nearest a point for a cell of the given width, by Manhattan distance
proc nearest_site {width x y reach} {
  set best {}
  set best_cost $reach
  set middle [lsearch -sorted -integer -bisect $::level_list [expr {$y - $::row_height / 2}]]
  set middle [expr {max(0, $middle)}]
  for {set step 0} {$step * $::row_height <= $best_cost + $::row_height} {incr step} {
    foreach index [lsort -unique [list [expr {$middle - $step}] [expr {$middle + $step}]]] {
      if {$index < 0 || $index >= [llength $::level_list]} {
        continue
      }
      set level [lindex $::level_list $index]
      set dy [expr {abs($level + $::row_height / 2 - $y)}]
      foreach span [free_spans $level] {
        lassign $span low high origin orient spacing
        if {$high - $low < $width} {
          continue
        }
        set want [expr {min(max($x - $width / 2, $low), $high - $width)}]
        set site [expr {$origin + int(ceil(double($want - $origin) / $spacing)) * $spacing}]
        if {$site + $width > $high} {
          set site [expr {$origin + (($high - $width - $origin) / $spacing) * $spacing}]
        }
        if {$site < $low} {
          continue
        }
        set cost [expr {abs($site + $width / 2 - $x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $site $level $orient]
        }
      }
    }
  }
  return $best
}

proc take {x y width} {
  dict lappend ::occupied $y [list $x [expr {$x + $width}]]
  unset -nocomplain ::free($y)
}

# base grid, evenly over the standard-cell area at no more than the pitch
set pitch [micron $::env(SPARE_PITCH)]
set columns [expr {int(ceil(double($area_x1 - $area_x0) / $pitch))}]
set lines [expr {int(ceil(double($area_y1 - $area_y0) / $pitch))}]
set step_x [expr {double($area_x1 - $area_x0) / $columns}]
set step_y [expr {double($area_y1 - $area_y0) / $lines}]

# Units that changes are most likely to touch get a second group in the
# middle of each grid square over the middle half of their cells.
set dense {}
foreach unit $::env(SPARE_DENSE_UNITS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] == 0} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cells under $unit"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set quarter [expr {[llength $xs] / 4}]
  set box [list [lindex $xs $quarter] [lindex $ys $quarter] [lindex $xs end-$quarter] [lindex $ys end-$quarter]]
  lappend dense $box
  puts [format "spares: %s, %d cells, middle half %.1f %.1f %.1f %.1f um" $unit [llength $xs] \
    {*}[lmap value $box {expr {$value / double($::dbu)}}]]
}

set points {}
for {set i 0} {$i < 2 * $columns - 1} {incr i} {
  for {set j 0} {$j < 2 * $lines - 1} {incr j} {
    set x [expr {round($area_x0 + (0.5 + $i / 2.0) * $step_x)}]
    set y [expr {round($area_y0 + (0.5 + $j / 2.0) * $step_y)}]
    if {$i % 2 != $j % 2} {
      continue
    }
    set wanted [expr {$i % 2 == 0}]
    foreach box $dense {
      if {[inside $x $y $box]} {
        set wanted 1
      }
    }
    foreach macro $macros {
      if {[inside $x $y $macro]} {
        set wanted 0
      }
    }
    if {$wanted} {
      lappend points [list $x $y [expr {$i % 2 ? "dense" : "base"}]]
    }
  }
}

set placed 0
foreach inst [$block getInsts] {
  incr placed [expr {![[$inst getMaster] isBlock]}]
}

# Each cell of a group takes the free site nearest the group's point, ties
# first, so that they stand in the middle of the group.
proc place_group {block x y} {
  set group [format spare_%02d [llength $::groups]]
  set high [odb::dbNet_create $block ${group}_high]
  set low [odb::dbNet_create $block ${group}_low]
  set centre_x 0
  set centre_y 0
  foreach {role cell} $::group_cells {
    set master [[ord::get_db] findMaster $cell$::flavour]
    set width [$master getWidth]
    set site [nearest_site $width $x $y [micron 20.0]]
    if {$site eq ""} {
      error [format "spares: no free site for %s_%s within 20 um of %.1f %.1f" $group $role \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    lassign $site site_x site_y orient
    take $site_x $site_y $width
    set inst [odb::dbInst_create $block $master ${group}_$role]
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    incr centre_x [expr {$site_x + $width / 2}]
    incr centre_y [expr {$site_y + $::row_height / 2}]

    # Tie cells and combinational spares are dont_touch. Flops stay free,
    # since a dont_touch flop stops the clock tree builder.
    if {$role eq "tiehi"} {
      [$inst findITerm H] connect $high
    } elseif {$role eq "tielo"} {
      [$inst findITerm L] connect $low
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$role in {flop_0 flop_1 clock_gate} ? $low : $high}]
        }
      }
    }
    if {$role ni {flop_0 flop_1}} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  set count [expr {[llength $::group_cells] / 2}]
  lappend ::groups [list $group [expr {$centre_x / $count}] [expr {$centre_y / $count}]]
}

set ::groups {}
set kinds [dict create base 0 dense 0 fill 0]
foreach point $points {
  lassign $point x y kind
  place_group $block $x $y
  dict incr kinds $kind
}

# Reach of the groups, sampled over the rows. Where the grid leaves a site
# too far from every group, as in front of the pin walls, the farthest
# such site gets a group of its own until none is left.
set samples {}
for {set index 0} {$index < [llength $::level_list]} {incr index 4} {
  set y [expr {[lindex $::level_list $index] + $::row_height / 2}]
  foreach row [dict get $::levels [lindex $::level_list $index]] {
    lassign $row x0 x1
    for {set x $x0} {$x < $x1} {incr x [micron 1.0]} {
      lappend samples [list $x $y]
    }
  }
}
proc nearest_groups {samples groups distances} {
  set result {}
  foreach sample $samples distance $distances {
    lassign $sample x y
    foreach group $groups {
      set gap [expr {hypot($x - [lindex $group 1], $y - [lindex $group 2])}]
      if {$distance eq "" || $gap < $distance} {
        set distance $gap
      }
    }
    lappend result $distance
  }
  return $result
}
set distances [nearest_groups $samples $::groups [lrepeat [llength $samples] ""]]
set reach [micron $::env(SPARE_REACH)]
while {1} {
  set farthest [tcl::mathfunc::max {*}$distances]
  set at [lindex $samples [lsearch -exact -real $distances $farthest]]
  if {$farthest <= $reach} {
    break
  }
  if {[dict get $kinds fill] == 20} {
    error [format "spares: a row site at %.1f %.1f lies %.1f um from the nearest group after 20 fill groups" \
      {*}[lmap value $at {expr {$value / double($::dbu)}}] [expr {$farthest / $::dbu}]]
  }
  place_group $block {*}$at
  dict incr kinds fill
  set distances [nearest_groups $samples [lrange $::groups end end] $distances]
}

set cells [expr {[llength $::groups] * [llength $::group_cells] / 2}]
puts [format "spares: %d groups (%d on the grid, %d denser, %d to fill), %d cells each, %d cells, %.2f%% of %d placed cells" \
  [llength $::groups] [dict get $kinds base] [dict get $kinds dense] [dict get $kinds fill] \
  [expr {[llength $::group_cells] / 2}] $cells [expr {100.0 * $cells / $placed}] $placed]
puts [format "spares: pitch %.2f x %.2f um, staggered in the middle half of %s" [expr {$step_x / $::dbu}] \
  [expr {$step_y / $::dbu}] $::env(SPARE_DENSE_UNITS)]
puts [format "spares: every row site within %.1f um of a group, farthest at %.1f %.1f" \
  [expr {$farthest / $::dbu}] {*}[lmap value $at {expr {$value / double($::dbu)}}]]
global_connect
