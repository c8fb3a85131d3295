# The platform prices clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# SRAM clock gates leave the clock net before the tree is built, because the
# tree would balance the SRAM clocks against the registers. They get a branch
# of their own once the tree stands. Each gate drives the SRAM's 25 fF clock
# pin, which an ICGx1 does with 300 ps of slew at SS, and clock gates are
# barred from resizing, so the gate is sized here.
set block [ord::get_db_block]
source $::env(BLOCK_FLOW)/scan_procs.tcl
source $::env(BLOCK_FLOW)/gate_clone.tcl
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      [$gate findITerm CLK] disconnect
      $gate swapMaster $strong_gate
      incr detached
    }
  }
}
puts "sram clocks: $detached gates detached from the clock net"

# Port registers take their data from an input port through buffers and at
# most one other cell, and their hold from the port counts from the mean
# register arrival. Stages that follow them through buffers alone join them,
# so that no direct stage sits across their branch and the core tree. They
# leave the clock net here and get a branch of their own, in which the last
# stage before an output port and the stage before it are clocked later.
proc direct_loads {flop} {
  set loads {}
  set to_port 0
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set to_port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  list $loads $to_port
}

proc port_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp $::env(PORT_REGISTER_INPUTS) [$bterm getName]]} {
      continue
    }
    set frontier [list [list [$bterm getNet] 0]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach item $frontier {
        lassign $item net cells
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              lappend registers $inst
            }
            continue
          }
          if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
            continue
          }
          set cost [expr {$cells + ![regexp {^(BUF|INV)} $master]}]
          if {$cost > 1} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [list [$output getNet] $cost]
            }
          }
        }
      }
      set frontier $next
    }
  }

  set frontier [lsort -unique $registers]
  set registers $frontier
  set drivers [dict create]
  set last {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach flop $frontier {
      lassign [direct_loads $flop] loads to_port
      if {$to_port} {
        lappend last [$flop getName]
      }
      foreach load $loads {
        dict lappend drivers [$load getName] [$flop getName]
        if {$load ni $registers} {
          lappend registers $load
          lappend next $load
        }
      }
    }
    set frontier $next
  }

  set kinds [dict create]
  foreach flop $registers {
    dict set kinds [$flop getName] first
  }
  foreach name $last {
    if {[dict exists $drivers $name]} {
      foreach driver [dict get $drivers $name] {
        dict set kinds $driver middle
      }
    }
  }
  foreach name $last {
    dict set kinds $name last
  }
  return $kinds
}

# each branch gets the registers' own clock pins, or their gate where it
# clocks nothing else, or else a copy of the gate for them alone
proc detach_branch {block names} {
  set pins {}
  set gates [dict create]
  foreach name $names {
    set flop [$block findInst $name]
    set driver [driver_of [[$flop findITerm CLK] getNet]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend gates [[$driver getInst] getName] [$flop findITerm CLK]
    } else {
      lappend pins $name CLK
    }
  }
  dict for {name members} $gates {
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    set loads 0
    foreach iterm [$gated getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > [llength $members]} {
      set copy [odb::dbInst_create $block [$gate getMaster] "${name}_port"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_port"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set x 0
      set y 0
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [$box yMin]
      }
      $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $copy setPlacementStatus PLACED
      set name [$copy getName]
    }
    lappend pins $name CLK
  }
  foreach {name pin} $pins {
    [[$block findInst $name] findITerm $pin] disconnect
  }
  return $pins
}

set ::port_kinds [port_registers $block]
set ::port_clock_pins [detach_branch $block [dict keys $::port_kinds]]
set report [open $::env(REPORTS_DIR)/port_registers.rpt w]
foreach kind {first middle last} {
  set names [lsort [dict keys [dict filter $::port_kinds value $kind]]]
  foreach name $names {
    puts $report "$kind [string map {\\ ""} $name]"
  }
  puts "port registers: [llength $names] $kind"
}
close $report
puts "port registers: [expr {[llength $::port_clock_pins] / 2}] clock pins detached"

# Small register clock gates whose registers stand together drive them
# directly, sized for it. Larger or wider ones keep a tree of their own below
# them, where the clock runs only while the gate is open. Gates of 15 and 16
# registers spread over 39 to 71 um gave 69 ps of clock slew at TT, against
# the limit of 60.
set leaf_gates {}
set leaf_master [[ord::get_db] findMaster $::env(GATE_CLONE_CELL)]
set leaf_span [expr {round($::env(GATE_CLUSTER_SPAN) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] == "NULL"
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$sinks == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$sinks <= $::env(GATE_CLUSTER_SIZE) && $span <= $leaf_span} {
    if {$sinks > 4} {
      $inst swapMaster $leaf_master
    }
    lappend leaf_gates [$inst getName]
  }
}
set_cts_config -leaf_gates [get_cells $leaf_gates]
puts "clock gates: [llength $leaf_gates] leaves of the tree"
