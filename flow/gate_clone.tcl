set block [ord::get_db_block]
set cluster_size $::env(GATE_COPY_SIZE)
set cluster_span [expr {round($::env(GATE_COPY_SPAN) * [$block getDbUnitsPerMicron])}]
set clone_master [[ord::get_db] findMaster $::env(GATE_CLONE_CELL)]

# Halves a group across its longer side until each part fits one gate and
# spans at most GATE_COPY_SPAN, so that every copy of a clock gate drives
# registers that stand together.
proc split_group {sinks size span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  if {[llength $sinks] <= $size
      && [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span} {
    return [list $sinks]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set parts [expr {max(2, ([llength $sinks] + $size - 1) / $size)}]
  set first [expr {[llength $sinks] * ($parts / 2) / $parts}]
  concat [split_group [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [split_group [lrange $sorted $first end] $size $span]
}

# Groups a gate's registers by the tiles of a grid common to every gate, so
# that the copies of neighbouring stages stand in the same regions, and joins
# a tile of fewer than GATE_COPY_TILE_MIN registers to the nearest other tile
# of that gate. A tile over the size limit is halved as above.
proc tile_groups {sinks tile least size span} {
  set tiles [dict create]
  foreach sink $sinks {
    dict lappend tiles [expr {[lindex $sink 1] / $tile}],[expr {[lindex $sink 2] / $tile}] $sink
  }
  set keys [lsort [dict keys $tiles]]
  foreach key $keys {
    set members [dict get $tiles $key]
    if {[llength $members] >= $least || [dict size $tiles] == 1} {
      continue
    }
    lassign [centre $members] x y
    set nearest ""
    foreach other [dict keys $tiles] {
      if {$other eq $key} {
        continue
      }
      lassign [centre [dict get $tiles $other]] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $other $distance]
      }
    }
    dict set tiles [lindex $nearest 0] [concat [dict get $tiles [lindex $nearest 0]] $members]
    dict unset tiles $key
  }
  set groups {}
  foreach key [lsort [dict keys $tiles]] {
    lappend groups {*}[split_group [dict get $tiles $key] $size $span]
  }
  return $groups
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# gates to copy: those that GATE_COPY_GATES names as patterns of instance
# names, and every gate of at least GATE_COPY_MIN registers. The gates that
# GATE_COPY_SMALL names are copied into leaf gates, each of at most
# GATE_CLUSTER_SIZE registers within GATE_CLUSTER_SPAN, which drive their
# registers directly.
set small [expr {[info exists ::env(GATE_COPY_SMALL)] ? $::env(GATE_COPY_SMALL) : {}}]
set least [expr {[info exists ::env(GATE_COPY_MIN)] && $::env(GATE_COPY_MIN) ne "" ? $::env(GATE_COPY_MIN) : 0}]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set chosen 0
  foreach pattern [concat [expr {[info exists ::env(GATE_COPY_GATES)] ? $::env(GATE_COPY_GATES) : {}}] $small] {
    if {[string match $pattern $name]} {
      set chosen 1
      break
    }
  }
  if {!$chosen && $least > 0 && [[$inst findITerm GCLK] getNet] != "NULL"} {
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set chosen [expr {$loads >= $least}]
  }
  if {$chosen} {
    lappend gates $inst
  }
}

set report [open $::env(REPORTS_DIR)/gate_clones.rpt w]
puts $report [format "%-56s %9s %7s" gate registers copies]
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set other 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      incr other
      continue
    }
    set box [$inst getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$other > 0} {
    continue
  }
  set leaf 0
  foreach pattern $small {
    if {[string match $pattern [string map {\\ ""} [$gate getName]]]} {
      set leaf 1
    }
  }
  if {$leaf} {
    set groups [split_group $sinks $::env(GATE_CLUSTER_SIZE) \
      [expr {round($::env(GATE_CLUSTER_SPAN) * [$block getDbUnitsPerMicron])}]]
  } elseif {[info exists ::env(GATE_COPY_TILE)] && $::env(GATE_COPY_TILE) ne ""} {
    set groups [tile_groups $sinks [expr {round($::env(GATE_COPY_TILE) * [$block getDbUnitsPerMicron])}] \
      $::env(GATE_COPY_TILE_MIN) $cluster_size $cluster_span]
  } else {
    set groups [split_group $sinks $cluster_size $cluster_span]
  }
  if {[llength $groups] == 1} {
    continue
  }
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $clone_master
      set net $gated
    } else {
      set copy [odb::dbInst_create $block $clone_master "[$gate getName]_$index"]
      foreach {pin input} $inputs {
        [$copy findITerm $pin] connect $input
      }
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [centre $group] x y
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts $report [format "%-56s %9d %7d" [string map {\\ ""} [$gate getName]] [llength $sinks] [expr {$index - 1}]]
}
close $report
puts "clock gates: $copies copies made of [llength $gates] gates, at most $cluster_size registers each"
