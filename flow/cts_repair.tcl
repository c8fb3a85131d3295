set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

# SRAM clock branch. The gates that were detached before the tree get a tree
# of their own from a buffer at the clk pin, so that the SRAM clocks arrive
# well ahead of the registers that drive the SRAM inputs.
set gate_pins {}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] != "NULL"
      || [$inst getName] in $::port_clock_pins} {
    continue
  }
  [$inst findITerm CLK] connect [$clock_port getNet]
  lappend gate_pins [get_pins [$inst getName]/CLK]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sram_clocks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set pin_box [$clock_port getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set y [expr {[$pin_box yMax] / 1000.0 + 1.0}]
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $gate_pins -location [list $x $y] \
  -buffer_name sram_clkbuf -net_name sram_clk]
set root [$block findInst [get_full_name $root]]
set branch [[$root findITerm Y] getNet]
puts "sram clocks: [llength $gate_pins] gates on [$branch getName]"
clock_tree_synthesis -clk_nets [$branch getName]

# port register branch, from a buffer of its own at the clk pin
set loads {}
foreach {name pin} $::port_clock_pins {
  set inst [$block findInst $name]
  [$inst findITerm $pin] connect [$clock_port getNet]
  lappend loads [get_pins [$inst getName]/$pin]
}
set port_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
  -buffer_name port_clkbuf -net_name port_clk]
set port_root [$block findInst [get_full_name $port_root]]
set net [[$port_root findITerm Y] getNet]
puts "port registers: [llength $loads] clock pins on [$net getName]"
set branch_nets [list [$net getName]]
foreach {name pin} $::port_clock_pins {
  set inst [$block findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branch_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $branch_nets

# the later stages' clock pins on each leaf of the branch, by kind
# the gates on the branch clock first-stage registers alone
proc kind_of {inst} {
  set name [$inst getName]
  if {[dict exists $::port_kinds $name]} {
    return [dict get $::port_kinds $name]
  }
  return first
}
set port_leaves [dict create]
foreach {name pin} $::port_clock_pins {
  set iterm [[$block findInst $name] findITerm $pin]
  set kind [kind_of [$block findInst $name]]
  if {$kind ne "first"} {
    dict lappend port_leaves [list $kind [[$iterm getNet] getName]] [get_pins $name/$pin]
  }
}

# Port budgets count from the mean register arrival, which exists only now
# that the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# The branches are balanced and the tree is repaired on global routes. On
# the estimate of placement the core tree came out 15 ps faster against the
# delay chains of the port branches than it did once routed.
global_route -congestion_iterations 30
estimate_parasitics -global_routing

source $::env(BLOCK_FLOW)/clock_skew.tcl

proc insert_delay {args} {
  global_route -start_incremental
  insert_buffer {*}$args
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# registers on each SRAM's inputs, whose earliest clock the SRAM must lead
proc sram_drivers {pins} {
  set drivers {}
  foreach pin $pins {
    set sram [get_cells -of_objects $pin]
    set clocks {}
    foreach input [get_pins -of_objects $sram -filter "direction == input"] {
      if {[get_property $input lib_pin_name] eq "clk"} {
        continue
      }
      foreach cell [get_fanin -to $input -startpoints_only -only_cells -flat] {
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock ne ""} {
          lappend clocks $clock
        }
      }
    }
    if {[llength $clocks] == 0} {
      error "no register drives [get_full_name $sram]"
    }
    lappend drivers $pin [lsort -unique $clocks]
  }
  return $drivers
}

proc sram_lead {drivers} {
  set lead ""
  foreach {pin clocks} $drivers {
    set earliest ""
    foreach clock $clocks {
      set arrival [clock_arrival $clock fast]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    set gap [expr {$earliest - [clock_arrival $pin fast]}]
    if {$lead eq "" || $gap < $lead} {
      set lead $gap
    }
  }
  return $lead
}

# The branch reaches SRAMs up to 190 um from the pin, and on the first routed
# layout it led the registers by only 27 ps at FF. Buffers at the root of the
# core tree delay its registers until each SRAM clock leads the earliest
# register on that SRAM's inputs by SRAM_CLOCK_LEAD at the fast corner, where
# the lead is smallest.
proc lead_sram {root clock_port sram_clocks x y} {
  set lead [sram_lead $::sram_drivers]
  set delays 0
  while {$lead < $::env(SRAM_CLOCK_LEAD)} {
    if {$delays == 6} {
      error "the SRAM clocks lead the registers by [format %.1f $lead] ps after $delays delay buffers"
    }
    foreach iterm [[$clock_port getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match {*_clkbuf*} [$inst getName]] && ![string match {port_*} [$inst getName]]} {
        set core_root [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_delay -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $core_root -location [list $x $y] \
      -buffer_name core_clkdelay -net_name core_clk
    set lead [sram_lead $::sram_drivers]
    incr delays
  }
  puts [format "sram clocks: %d delay buffers at the core root, lead %.1f ps at the fast corner" $delays $lead]
  return $delays
}

# The first port stages are clocked ahead of the mean register at the fast
# corner, enough for their hold from the input ports without buffers. On the
# pass-through bus the middle and last stages follow them by delay buffers
# next to their registers, so that the hold checks between the stages share
# the branch and keep its common path. Each target is a lead over the mean
# register, and the root of the branch starts ahead of the core's root delay.
proc kind_pins {kind} {
  set pins {}
  dict for {name value} $::port_kinds {
    if {$value eq $kind} {
      lappend pins [get_pins $name/CLK]
    }
  }
  return $pins
}

proc lead_port {kind target insert x y {floor ""}} {
  set pins [kind_pins $kind]
  set lead [port_lead $pins]
  set delays 0
  # A delay buffer moves the lead by a step of about 10 ps. Another goes in
  # only while the lead stands more than half the last step above the target,
  # so that the lead ends as near the target as the steps allow, and never
  # where the step would take the lead below the floor.
  set step 10.0
  while {$lead - $target > $step / 2.0 && ($floor eq "" || $lead - $step >= $floor)} {
    if {$delays == 12} {
      error "the $kind port registers lead the mean register by [format %.1f $lead] ps after $delays delay buffers"
    }
    eval $insert
    set before $lead
    set lead [port_lead $pins]
    set step [expr {max(2.0, $before - $lead)}]
    incr delays
  }
  puts [format "port registers: %d %s, %d delay buffers, lead %.1f ps at the fast corner" \
    [llength $pins] $kind $delays $lead]
  return $lead
}

proc port_lead {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin fast]}]
  }
  expr {[mean_clock_arrival clk fast] - $total / [llength $pins]}
}

set targets $::env(PORT_CLOCK_LEADS)
set root_delay [list insert_delay -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$port_root getName]/A] \
  -location [list $x $y] -buffer_name port_clkdelay -net_name port_clk_delayed]
proc leaf_delay {kind} {
  global_route -start_incremental
  dict for {key pins} $::port_leaves {
    if {[lindex $key 0] eq $kind} {
      # a BUFx4 in front of a leaf of 49 registers left their clock slew at 61 ps at TT, over the limit of 60
      set cell [expr {[llength $pins] > 32 ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      set leaf [insert_buffer -buffer_cell $cell -load_pins $pins \
        -buffer_name port_${kind}_delay -net_name port_${kind}_delayed]
      dict set ::port_leaves $key [get_pins [get_full_name $leaf]/A]
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set ::port_leaves $port_leaves
set ::sram_drivers [sram_drivers $sram_clocks]
for {set round 0} {$round < 3} {incr round} {
  set first_lead [lead_port first [dict get $targets first] $root_delay $x $y]
  if {[lead_sram $root $clock_port $sram_clocks $x $y] == 0} {
    break
  }
}

# The middle stage must not be clocked after the first, or every bit of the
# bus needs hold buffers between them. One layout of r18 ended 2.7 ps behind
# and took 245.
lead_port middle [dict get $targets middle] [list leaf_delay middle] $x $y $first_lead
lead_port last [dict get $targets last] [list leaf_delay last] $x $y

# capture gates that the routed layout's worst setup paths end on, each
# delayed by one buffer ahead of the pass below
foreach pattern $::env(CLOCK_SKEW_GATES) {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      insert_delay -buffer_cell $::env(CLOCK_SKEW_CELL) -load_pins [get_pins [$inst getName]/CLK] \
        -buffer_name clock_skew -net_name clock_skew
      puts "clock skew: a delay buffer in front of [$inst getName]"
    }
  }
}

if {$::env(CLOCK_SKEW_ROUNDS) > 0} {
  delay_capture_gates $::env(CLOCK_SKEW_ROUNDS) clock_skew.rpt
}

global_route -start_incremental
source $::env(BLOCK_FLOW)/scan_restitch.tcl
global_route -end_incremental
estimate_parasitics -global_routing

# timing repair at both corners, setup first, then hold with its margin
repair_timing_helper -setup
set before [llength [$block getInsts]]
# Delay cells give several buffers' hold delay in one cell. They stay barred
# from every other step, whose buffers must drive.
set hold_cells {}
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  set hold_cells [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat */ $cell}]]
  unset_dont_use $hold_cells
}
repair_timing_helper -hold -hold_margin $::env(CTS_HOLD_MARGIN) -hold_missed_only
if {$hold_cells ne ""} {
  set_dont_use $hold_cells
}
puts "hold repair: [expr {[llength [$block getInsts]] - $before}] cells added"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
