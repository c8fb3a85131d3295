read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set faults 0

proc fault {message} {
  puts "FAULT $message"
  incr ::faults
}

# spare cells by group
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  fault "no spare cells"
}

# Spares that an ECO has taken keep their place and master, and their pins
# follow the patch.
set used [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : {}}]
foreach name $used {
  if {[$block findInst $name] == "NULL"} {
    fault "$name is listed as used but is no spare of the layout"
  }
}

# Each group has its own ties, every input on one of them and every other
# output open, with its cells fixed and RVT. Only the flops may be touched.
set placements {}
set cells 0
dict for {group members} $groups {
  set kinds [dict create]
  foreach inst $members {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    regexp {^[A-Z]+} $master kind
    dict incr kinds $kind
    incr cells
    lassign [$inst getLocation] x y
    lappend placements "$name $master $x $y [$inst getOrient] [$inst getPlacementStatus]"
    if {![string match *_ASAP7_75t_R $master]} {
      fault "$name is $master, not RVT"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$kind ne "SDFH" && ![$inst isDoNotTouch]} {
      fault "$name is not dont_touch"
    }
    if {$name in $used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getName] ni [list ${group}_high ${group}_low]} {
          fault "$name/[[$iterm getMTerm] getName] is not on a tie of $group"
        }
      } elseif {[$iterm isOutputSignal] && ![string match TIE* $master] && [$iterm getNet] != "NULL"} {
        fault "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
  foreach {kind count} {TIEHI 1 TIELO 1 SDFH 2 ICG 1} {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
      fault "$group has [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $kind, not $count"
    }
  }
  foreach tie {high low} {
    set net [$block findNet ${group}_$tie]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match ${group}_* [[$iterm getInst] getName]]} {
        fault "${group}_$tie reaches [[$iterm getInst] getName], outside its group"
      }
    }
  }
}
set listing [open $::env(OUTPUT) w]
puts $listing [join [lsort $placements] "\n"]
close $listing

puts "SPARES [expr {$faults ? "FAIL" : "PASS"}]: $::env(ODB_FILE), [dict size $groups] groups, $cells cells,\
  [llength $used] used, $faults faults"
if {$faults} {
  exit 1
}
