# first placement, only to order the chains
log_cmd global_placement -density [place_density_with_lb_addon]

set block [ord::get_db_block]
set core_chains 15
set longest_chain 800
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

# flops by clock domain
set core {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set ::clock_of_flop([$inst getName]) $clock
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -- $clock {
    clk {lappend core $entry}
    ring_clk {lappend ring $entry}
    default {error "[$inst getName] is clocked from '$clock', neither clk nor ring_clk"}
  }
}

# core stripes west to east, the ring domain alone in the last chain
set core [lsort -integer -index 1 $core]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core] / $core_chains - 1}]
  lappend chains clk [snake [lrange $core $first $last]]
}
lappend chains ring_clk [snake $ring]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-48s %s" chain clock flops "last flop" "moved from the end"]
set chain 0
foreach {clock order} $chains {
  if {[llength $order] > $longest_chain || [llength $order] == 0} {
    error "scan chain $chain has [llength $order] flops"
  }

  set moved {}
  while {[receives_crossing [lindex $order end 0] $clock]} {
    lappend moved [[lindex $order end 0] getName]
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    if {[llength $moved] == [llength $order]} {
      error "scan chain $chain has no flop that may end it"
    }
  }

  # stitch
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_$index"]
      $output connect $net
    }
    incr index
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_off [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_off != "NULL"} {
    remove_tie_off $tie_off
  }

  set last [string map {\\ ""} [[lindex $order end 0] getName]]
  puts $report [format "%-6d %-9s %7d  %-48s %s" $chain $clock [llength $order] $last \
    [string map {\\ ""} [join $moved " "]]]
  incr chain
}
close $report
puts "scan stitch: [expr {[llength $core] + [llength $ring]}] flops in $chain chains"
