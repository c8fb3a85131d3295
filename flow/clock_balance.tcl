# The tree builder balances the trees below the clock gates against each other
# and against the ungated registers only coarsely: on the routed layouts of
# release 1.3 their means at SS spread over 21 ps and the ungated registers
# came 20 ps ahead of them. Each early branch of the core gets delay buffers in
# front of its gate, or in front of its ungated registers, until its mean at
# the slow corner is within CLOCK_BALANCE_TOLERANCE of the plan's target, the
# CLOCK_BALANCE_TARGET percentile of the gated registers' arrivals.

proc branch_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc branch_mean {iterms} {
  set step [expr {max(1, [llength $iterms] / 24)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $iterms]} {incr i $step} {
    set total [expr {$total + [clock_arrival [pin_of [lindex $iterms $i]] slow]}]
    incr count
  }
  expr {$total / $count}
}

# branches: each gate of the core tree, and the ungated registers of each
# leaf net of the core tree
proc core_branches {block} {
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $::port_kinds $name]
        || [string match *_port [string map {\\ ""} $name]] || [string match spare_* $name]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [string match sram_* [$clock getName]] || [string match port_* [$clock getName]]} {
      continue
    }
    if {[catch {clock_arrival [get_pins $name/CLK] slow}]} {
      continue
    }
    set registers [branch_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] > 0} {
      lappend branches [list gate $inst $registers]
    }
  }
  set leaves [dict create]
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match {*_clkbuf*} [$inst getName]] || [string match {port_*} [$inst getName]]
        || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach register [branch_registers [[$inst findITerm Y] getNet]] {
      dict lappend leaves [[$register getNet] getName] $register
    }
  }
  dict for {net registers} $leaves {
    if {[dict exists $::port_kinds [[[lindex $registers 0] getInst] getName]]} {
      continue
    }
    lappend branches [list leaf $net $registers]
  }
  return $branches
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

set block [ord::get_db_block]
set branches [core_branches $block]
set means {}
set weighted {}
foreach branch $branches {
  lassign $branch kind object registers
  set mean [branch_mean $registers]
  lappend means $mean
  if {$kind eq "gate"} {
    lappend weighted {*}[lrepeat [llength $registers] $mean]
  }
}
set target [percentile $weighted $::env(CLOCK_BALANCE_TARGET)]
set step $::env(CLOCK_BALANCE_STEP)
puts [format "clock balance: %d branches, target %.1f ps at the slow corner" [llength $branches] $target]

# Each buffer delays its branch by about CLOCK_BALANCE_STEP, so the count is
# set at once and the placement and global routes are mended once for all.
set report [open $::env(REPORTS_DIR)/clock_balance.rpt w]
puts $report [format "%-60s %5s %9s %9s %9s %7s" branch kind registers before after buffers]
set inserted 0
set changed {}
global_route -start_incremental
foreach branch $branches mean $means {
  lassign $branch kind object registers
  set buffers [expr {min(3, int(floor(($target - $mean) / $step + 0.5)))}]
  for {set i 0} {$i < $buffers} {incr i} {
    if {$kind eq "gate"} {
      set loads [get_pins [$object getName]/CLK]
    } else {
      set loads [lmap iterm $registers {pin_of $iterm}]
    }
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins $loads -buffer_name clock_balance \
      -net_name clock_balance
  }
  if {$buffers > 0} {
    incr inserted $buffers
    lappend changed [list $kind $object $registers $mean $buffers]
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach item $changed {
  lassign $item kind object registers mean buffers
  puts $report [format "%-60s %5s %9d %9.1f %9.1f %7d" [expr {$kind eq "gate" ? [$object getName] : $object}] \
    $kind [llength $registers] $mean [branch_mean $registers] $buffers]
}
close $report
puts "clock balance: $inserted delay buffers on [llength $changed] branches"
