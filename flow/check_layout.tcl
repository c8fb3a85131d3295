foreach lib $::env(PNR_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set faults 0

proc fault {message} {
  puts "FAULT $message"
  incr ::faults
}

# macro legality
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fault "$name at ($x, $y) is off the manufacturing grid"
  }
  puts [format "macro %-28s %-16s %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set second [$other getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fault "[[lindex $macros $i] getName] overlaps [$other getName]"
    }
  }
}

# supply pins of every instance
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "supply pins off their net: $unconnected"

# Before legalization the cells are off the rails, so the grid and the
# macros' supply pins are checked without them.
set legal [expr {$::env(PLACEMENT) == "detailed"}]
set grid_check [expr {$legal ? "" : "-floorplanning"}]
if {$legal && [catch {check_placement -verbose} message]} {
  fault "placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_check} message]} {
    fault "power grid $net: $message"
  } else {
    puts "power grid $net: connected"
  }
}

# constraints
tee -variable setup_findings -quiet \
  {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
puts $setup_findings
set finding ""
foreach line [split $setup_findings "\n"] {
  if {[string trim $line] == ""} {
    continue
  }
  if {![string is space [string index $line 0]]} {
    set finding $line
    if {![string match "*unconstrained endpoint*" $line] && ![string match "*unclocked register*" $line]} {
      fault "check_setup: $line"
    }
    continue
  }

  # Spare flops keep their clock pins tied until a change joins them to the tree.
  set pin [string trim $line]
  if {[string match "*unclocked register*" $finding]} {
    if {![string match spare_* $pin]} {
      fault "unclocked register pin $pin"
    }
    continue
  }

  # An endpoint that only a set_max_delay from an asynchronous input times
  # still has a slack, and sign-off counts it as constrained.
  if {[string match "*unconstrained endpoint*" $finding]} {
    set pattern [string map {[ \\[ ] \\]} $pin]
    if {[catch {get_property [get_pins $pattern] slack_max} slack] || $slack == "" || abs($slack) > 1e20} {
      fault "unconstrained endpoint $pin"
    } else {
      puts "endpoint $pin is timed by an exception alone, slack $slack"
    }
  }
}

if {$faults > 0} {
  error "$faults faults"
}
puts "layout checks passed"
