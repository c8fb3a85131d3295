source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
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

# extracted parasitics of the routed design
define_process_corner -ext_model_index 0 X
read_extraction 5_4_eco_before
set setup_before [worst_slack max]
set hold_before [worst_slack min]

# Each round repairs, places the new cells, reroutes what they touched and
# extracts again. The placement and routing of one round can move hold by a
# few picoseconds, so another round follows while hold stands under
# ECO_HOLD_FLOOR or setup under zero, up to ECO_ROUNDS.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  # Fill cells make way for new cells, decap stays where it was routed around.
  set placed [dict create]
  set nets_of [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      odb::dbInst_destroy $inst
      continue
    }
    dict set placed [$inst getName] [list $master {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
        dict lappend nets_of [$inst getName] [[$iterm getNet] getName]
      }
    }
  }

  # On the routed design hold is mended only where it misses ECO_HOLD_MARGIN,
  # which covers the difference between this extraction and sign-off's. Ends
  # that meet it get no padding, which at any margin of zero or more would also
  # pad every narrow end against coupling: with no end failing, that cost 1,400
  # buffers and left setup at -17 ps once routed.
  global_route -start_incremental
  if {$::env(ECO_SETUP_MARGIN) ne ""} {
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
  }
  repair_timing_helper -setup
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose

  # Only new and resized cells move, so that the rest keeps its wires.
  set locked {}
  set changed 0
  set spots {}
  set grown {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] == [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    incr changed
    lappend spots $inst {*}[$inst getLocation]
    if {![dict exists $placed $name] || [[[ord::get_db] findMaster [lindex [dict get $placed $name] 0]] getWidth]
        < [[$inst getMaster] getWidth]} {
      lappend grown $inst
    }
  }

  # Among locked neighbours a wider cell with no free site nearby goes to the
  # nearest gap, 20 to 34 um off in the adder lanes of release 3.0, and stays
  # there even where the placement fails on other cells. Where it fails or a
  # changed cell lands over 5 um off, the changed cells go back to where the
  # repair put them, and the neighbours within a few microns of the new and
  # wider ones make room, their nets rerouted below. Freeing every cell
  # instead moved 6,000 nets and undid the hold repair.
  set reach [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  set failed [catch {detailed_placement} message]
  set far 0
  foreach {inst x y} $spots {
    lassign [$inst getLocation] placed_x placed_y
    if {abs($placed_x - $x) + abs($placed_y - $y) > $reach} {
      incr far
    }
  }
  if {$failed || $far > 0} {
    foreach {inst x y} $spots {
      $inst setLocation $x $y
    }
    set near [dict create]
    foreach inst $grown {
      lassign [$inst getLocation] x y
      for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
          dict set near [expr {$x / $reach + $i}],[expr {$y / $reach + $j}] 1
        }
      }
    }
    set freed 0
    set held {}
    foreach inst $locked {
      lassign [$inst getLocation] x y
      if {[dict exists $near [expr {$x / $reach}],[expr {$y / $reach}]]} {
        $inst setPlacementStatus PLACED
        incr freed
      } else {
        lappend held $inst
      }
    }
    set locked $held
    if {!$failed} {
      set message "$far changed cells placed over 5 um away"
    }
    puts "eco: $message, placing again with $freed cells near the new ones free"
    if {[catch {detailed_placement} message]} {
      puts "eco: $message, placing again with every cell free"
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      set locked {}
      detailed_placement
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets whose pins changed, moved or went away lose their wires
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  dict for {name nets} $nets_of {
    if {[$block findInst $name] == "NULL"} {
      lappend touched {*}$nets
    }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $changed cells new or resized, $rerouted nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  read_extraction 5_4_eco_round$round
  set hold_after [worst_slack min]
  puts "eco: round $round, setup [format %.1f [worst_slack max]] ps, hold [format %.1f $hold_after] ps"
  if {$hold_after >= $::env(ECO_HOLD_FLOOR) && [worst_slack max] >= 0} {
    break
  }
}

# An ECO that leaves a check failing, or failing worse than before, stops here.
foreach {delay before} [list max $setup_before min $hold_before] {
  set after [worst_slack $delay]
  if {$after < 0 && $after < $before} {
    error "eco: worst [expr {$delay == "max" ? "setup" : "hold"}] slack went from $before to $after ps"
  }
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
