set ::reset_ports {rst_n ring_rst_n}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind buffers, inverters and clock gates
proc clock_port {net} {
  set start [$net getName]
  if {[info exists ::clock_of_net($start)]} {
    return $::clock_of_net($start)
  }
  set port ""
  while {$port == "" && $net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$port != "" || $driver == ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {BUF|INV|^HB} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set ::clock_of_net($start) $port
  return $port
}

# A flop whose data cone reaches a reset input or a flop of the other clock
# receives a crossing. Synchronizer first stages are among them, and none
# of these may drive a scan output.
proc receives_crossing {flop clock} {
  set frontier [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net == "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::reset_ports} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver == ""} {
        continue
      }
      set inst [$driver getInst]
      if {[info exists ::clock_of_flop([$inst getName])]} {
        if {$::clock_of_flop([$inst getName]) != $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Up the west half of a stripe and down the east half, so that a chain starts
# and ends at the south edge under its stripe, where its ports are.
proc snake {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

proc remove_tie_off {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver $iterm
  }
  if {$driver != ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_tie_off $input
    }
  }
  odb::dbNet_destroy $net
}
