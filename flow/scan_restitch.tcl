set block [ord::get_db_block]
set core_chains 15
set longest_chain 800
source $::env(BLOCK_FLOW)/scan_procs.tcl

# The chains were stitched by place before the tree existed, so neighbours in
# a chain often sat under different leaves and needed hold buffers. They are
# stitched again by clock branch, the cell that drives each flop's clock pin.
proc branch_of {flop} {
  set driver [driver_of [[$flop findITerm CLK] getNet]]
  return [[$driver getInst] getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nearest neighbour walk from a point through the flops of one branch
proc walk {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $flops $best]
    lappend order $entry
    set flops [lreplace $flops $best $best]
    lassign [lrange $entry 1 2] x y
  }
  return $order
}

# start of each chain, behind the scan input's buffers
proc chain_head {port} {
  set net [$port getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

# End of each chain: the pin where the path to the scan output starts. A
# buffer on that path whose output also feeds logic belongs to the function
# (timing repair shares the last flop's buffer this way), so the walk stops
# below it, and only pins that serve the scan output alone are rejoined.
proc chain_tail {port} {
  set sink $port
  set net [$port getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $sink
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      return $sink
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
}

# flops by clock domain and branch
set branches [dict create]
set flop_count [dict create clk 0 ring_clk 0]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} {
    error "[$inst getName] is clocked from '$clock', neither clk nor ring_clk"
  }
  set ::clock_of_flop([$inst getName]) $clock
  dict lappend branches [list $clock [branch_of $inst]] [list $inst {*}[centre_of $inst]]
  dict incr flop_count $clock
}

# branches west to east by their centres, cut into chains of equal length
set core {}
set ring {}
dict for {key flops} $branches {
  set x 0
  set y 0
  foreach entry $flops {
    incr x [lindex $entry 1]
    incr y [lindex $entry 2]
  }
  set entry [list $flops [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  if {[lindex $key 0] eq "clk"} {
    lappend core $entry
  } else {
    lappend ring $entry
  }
}
set core [lsort -integer -index 1 $core]
set chains {}
set chain_flops {}
set filled 0
set chain 0
foreach entry $core {
  lappend chain_flops $entry
  incr filled [llength [lindex $entry 0]]
  if {$filled >= ($chain + 1) * [dict get $flop_count clk] / $core_chains && $chain < $core_chains - 1} {
    lappend chains clk $chain_flops
    set chain_flops {}
    incr chain
  }
}
lappend chains clk $chain_flops ring_clk $ring
if {[llength $chains] != 2 * ($core_chains + 1)} {
  error "scan restitch made [expr {[llength $chains] / 2}] chains, not [expr {$core_chains + 1}]"
}

# take every chain apart, the spare flops aside
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] != "NULL"} {
      lappend loose [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains_cts.rpt w]
puts $report [format "%-6s %-9s %7s %8s  %-48s %s" chain clock flops branches "last flop" "moved from the end"]
set chain 0
foreach {clock groups} $chains {
  set head [chain_head [$block findBTerm "scan_in\[$chain\]"]]
  set tail [chain_tail [$block findBTerm "scan_out\[$chain\]"]]

  # branches up the west half of the stripe and down the east half, each
  # branch walked from the flop nearest to where the chain stands
  set order {}
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  foreach group [snake [lmap entry $groups {list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]}]] {
    set walked [walk [lindex $group 0] $x $y]
    set order [concat $order $walked]
    lassign [lrange [lindex $walked end] 1 2] x y
  }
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

  set net $head
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_[$flop getId]"]
      $output connect $net
    }
  }
  if {[$tail getNet] != $net} {
    $tail disconnect
    $tail connect $net
  }

  set last [string map {\\ ""} [[lindex $order end 0] getName]]
  puts $report [format "%-6d %-9s %7d %8d  %-48s %s" $chain $clock [llength $order] [llength $groups] $last \
    [string map {\\ ""} [join $moved " "]]]
  incr chain
}
close $report

# buffers left with no load on the old chains
foreach name [lsort -unique $loose] {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    remove_tie_off $net
  }
}
puts "scan restitch: [dict get $flop_count clk] + [dict get $flop_count ring_clk] flops in $chain chains by clock branch"
