source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# A database placed before the RVT cells were listed lacks their masters.
if {[$db findMaster BUFx2_ASAP7_75t_R] == "NULL"} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[string match *_28_R_1x_* [file tail $lef]]} {
      read_lef -library $lef
    }
  }
}

# extracted parasitics, the same for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_vt.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_vt.spef
}

proc worst_slack {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# kit cell leakage at the slow corner, SRAMs left out
proc cell_leakage_mw {} {
  set power [sta::design_power [sta::find_corner slow]]
  return [format %.3f [expr {([lindex $power 2] - [lindex $power 18]) * 1e3}]]
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# clock tree cells and gates
set sequential {^(DFF|SDF|DHL|DLL|ASYNC)}
set keep [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term != "NULL" && [$term getNet] != "NULL"} {
      lappend nets [$term getNet]
    }
  }
}
set visited [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp $sequential $name]} continue
    if {[string match ICG* $name]} {
      if {[[$iterm getMTerm] getName] != "CLK"} continue
      dict set keep [$inst getName] gate
    } else {
      dict set keep [$inst getName] clock
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# registers behind SRAM inputs, through buffers only
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} continue
    if {[dict exists $visited [[$iterm getNet] getName]]} continue
    set driver [driver_of [$iterm getNet]]
    while {$driver != "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set driver [expr {$input == "NULL" || [$input getNet] == "NULL" ? "NULL" : [driver_of [$input getNet]]}]
    }
    if {$driver != "NULL" && [regexp $sequential [[$driver getMaster] getName]]} {
      dict set keep [$driver getName] sram_input
    }
  }
}

proc cell_class {master} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    return register
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    return buffer
  } elseif {[regexp {^TIE} $master]} {
    return tie
  }
  return logic
}
# kit cells with an RVT twin of the same footprint
set candidates {}
set twin [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base flavour]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
    continue
  }
  if {[dict exists $keep [$inst getName]]} {
    dict incr kept [dict get $keep [$inst getName]]
    continue
  }
  set rvt [$db findMaster ${base}_ASAP7_75t_R]
  if {$rvt == "NULL" || [$rvt getWidth] != [$master getWidth] || [$rvt getHeight] != [$master getHeight]
      || [get_lib_cells -quiet */${base}_ASAP7_75t_R] == ""} {
    dict incr kept no_twin
    continue
  }
  dict set twin [$inst getName] [list $master $rvt]
  lappend candidates $inst
}
puts "vt: [llength $candidates] candidates, kept: [join [lmap {key count} $kept {format "%s %d" $key $count}] {, }]"

# slack through each candidate, over all its signal pins
proc through_slack {inst property} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] $property]
    if {$slack == "INF" || $slack == ""} continue
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst == "" ? 1e9 : $worst}]
}

# Swaps go in slices from the most slack down. A slice is taken back on
# every path that it pushed under a floor, its own cells on the path first
# and older ones only where that is not enough. The setup floor
# (VT_SETUP_FLOOR) keeps the paths of swapped cells well above the setup
# reserve of +10 ps, for the difference between this extraction and
# sign-off's.
set setup_floor $::env(VT_SETUP_FLOOR)
set hold_floor 8.0
set leakage_before [cell_leakage_mw]
set ranked {}
foreach inst $candidates {
  set setup [through_slack $inst slack_max]
  if {$setup < $setup_floor + 10.0} continue
  if {[cell_class [[$inst getMaster] getName]] == "register" && [through_slack $inst slack_min] < $hold_floor + 5.0} continue
  lappend ranked [list $inst $setup]
}
set ranked [lsort -real -decreasing -index 1 $ranked]
puts "vt: [llength $ranked] of [llength $candidates] candidates have setup slack over [expr {$setup_floor + 10.0}] ps"

set swapped [dict create]
proc swap {inst flavour} {
  lassign [dict get $::twin [$inst getName]] faster rvt
  if {$flavour == "rvt"} {
    $inst swapMaster $rvt
    dict set ::swapped [$inst getName] $inst
  } else {
    $inst swapMaster $faster
    dict unset ::swapped [$inst getName]
  }
}

# Hold is lost where a swapped register checks later, or where swapped
# registers lighten the clock net of the launching one, so the registers on
# both ends' clock nets go back.
proc clock_neighbours {inst} {
  set found [list $inst]
  set clock [$inst findITerm CLK]
  if {$clock != "NULL" && [$clock getNet] != "NULL"} {
    foreach iterm [[$clock getNet] getITerms] {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc take_back {delay floor recent} {
  set count 0
  while {1} {
    set undone 0
    foreach path [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 10000 -endpoint_path_count 1] {
      set cells {}
      set points [get_property $path points]
      if {$delay == "min"} {
        set points [list [lindex $points 0] [lindex $points end]]
      }
      foreach point $points {
        set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
        if {$inst == "NULL"} continue
        if {$delay == "min"} {
          lappend cells {*}[clock_neighbours $inst]
        } else {
          lappend cells $inst
        }
      }
      set cells [lmap inst $cells {expr {[dict exists $::swapped [$inst getName]] ? $inst : [continue]}}]
      set own [lmap inst $cells {expr {[dict exists $recent [$inst getName]] ? $inst : [continue]}}]
      foreach inst [expr {[llength $own] ? $own : $cells}] {
        if {[dict exists $::swapped [$inst getName]]} {
          swap $inst faster
          incr undone
        }
      }
    }
    if {!$undone} {
      return $count
    }
    incr count $undone
  }
}

set slice 2000
set taken_back 0
for {set first 0} {$first < [llength $ranked]} {incr first $slice} {
  set recent [dict create]
  foreach entry [lrange $ranked $first [expr {$first + $slice - 1}]] {
    swap [lindex $entry 0] rvt
    dict set recent [[lindex $entry 0] getName] 1
  }
  incr taken_back [take_back max $setup_floor $recent]
  incr taken_back [take_back min $hold_floor $recent]
  puts "vt: after [expr {min($first + $slice, [llength $ranked])}] tried, [dict size $swapped] swapped,\
 setup [format %.1f [worst_slack max]] ps, hold [format %.1f [worst_slack min]] ps"
}

# A swap can also slow a path that holds none of its cells, by the load that
# it puts on a net of the path or on the clock net of the path's registers.
# While setup stands under the guard below, every swapped cell on the nets
# and clock nets of the paths under it goes back. Below the floor the guard
# allows VT_SETUP_LOSS, since taking cells back changes loads as well: at
# 800 ps one round of it took setup from 35.6 to 33.9 ps.
set setup_guard [expr {min($setup_before - $::env(VT_SETUP_LOSS), $setup_floor)}]
for {set round 0} {$round < 10 && [worst_slack max] < $setup_guard} {incr round} {
  set undone 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 1000 \
      -endpoint_path_count 1] {
    set cells {}
    set points [get_property $path points]
    foreach point $points {
      set pin [get_property $point pin]
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
          lappend cells [sta::sta_to_db_inst [get_property $other instance]]
        }
      }
    }
    foreach point [list [lindex $points 0] [lindex $points end]] {
      set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
      if {$inst != "NULL"} {
        lappend cells {*}[clock_neighbours $inst]
      }
    }
    foreach inst $cells {
      if {$inst != "NULL" && [dict exists $swapped [$inst getName]]} {
        swap $inst faster
        incr undone
      }
    }
  }
  incr taken_back $undone
  puts "vt: setup guard round [expr {$round + 1}], $undone taken back, setup [format %.1f [worst_slack max]] ps"
  if {!$undone} {
    break
  }
}

# An RVT driver can leave the pins of its net over their slew limit. The
# swapped cells on every net with such a pin go back.
for {set round 0} {$round < 10 && [sta::max_slew_violation_count] > [lindex $electrical 0]} {incr round} {
  set undone 0
  with_output_to_variable text {report_check_types -max_slew -violators}
  foreach line [split $text "\n"] {
    set pin [get_pins -quiet [lindex [split [string trim $line]] 0]]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        set inst [sta::sta_to_db_inst [get_property $other instance]]
        if {$inst != "NULL" && [dict exists $swapped [$inst getName]]} {
          swap $inst faster
          incr undone
        }
      }
    }
  }
  incr taken_back $undone
  puts "vt: slew guard round [expr {$round + 1}], $undone taken back"
  if {!$undone} {
    break
  }
}

# drive limits after the swap
set electrical_before $electrical
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# tally of the swap
set tally [dict create]
dict for {name inst} $swapped {
  dict incr tally [cell_class [[lindex [dict get $twin $name] 0] getName]]
}
set setup_after [worst_slack max]
set hold_after [worst_slack min]
set leakage_after [cell_leakage_mw]
puts "vt: [dict size $swapped] cells swapped to RVT ([join [lmap {key count} $tally {format "%s %d" $key $count}] {, }]),\
 $taken_back taken back"
puts "vt: cell leakage at the slow corner $leakage_before mW before, $leakage_after mW after"
puts "vt: setup [format %.1f $setup_before] ps before, [format %.1f $setup_after] ps after;\
 hold [format %.1f $hold_before] ps before, [format %.1f $hold_after] ps after"
puts "vt: slew, capacitance and fanout violations [join $electrical_before /] before, [join $electrical /] after"

# A swap that leaves setup under its floor, hold under the flow's margin, or
# new drive violations, stops here. Both may move by a fraction of a
# picosecond, setup under its floor and hold above the margin, since every
# swapped register changes the load of its clock net.
if {$setup_after < $setup_guard} {
  error "vt: worst setup slack went from $setup_before to $setup_after ps"
}
if {$hold_after < min($hold_before, $::env(HOLD_SLACK_MARGIN))} {
  error "vt: worst hold slack went from $hold_before to $hold_after ps"
}
foreach before $electrical_before after $electrical {
  if {$after > $before} {
    error "vt: drive violations went from [join $electrical_before /] to [join $electrical /]"
  }
}
write_db $::env(RESULTS_DIR)/5_5_vt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_vt.sdc
