set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

# SRAM clock branch. The gates that were detached before the tree get a tree
# of their own from a buffer at the clk pin, so that the SRAM clocks arrive
# well ahead of the registers that drive the SRAM inputs.
set gate_pins {}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] != "NULL"} {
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

# Port budgets count from the mean register arrival, which exists only now
# that the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc sram_lead {pins} {
  set mean [mean_clock_arrival clk fast]
  set lead ""
  foreach pin $pins {
    set gap [expr {$mean - [clock_arrival $pin fast]}]
    if {$lead == "" || $gap < $lead} {
      set lead $gap
    }
  }
  return $lead
}

# The branch reaches SRAMs up to 190 um from the pin, and on the first routed
# layout it led the registers by only 27 ps at FF. Buffers at the root of the
# core tree delay every register alike until the SRAM clocks lead them by
# SRAM_CLOCK_LEAD at the fast corner, where the lead is smallest.
set lead [sram_lead $sram_clocks]
set delays 0
while {$lead < $::env(SRAM_CLOCK_LEAD)} {
  if {$delays == 6} {
    error "the SRAM clocks lead the registers by [format %.1f $lead] ps after $delays delay buffers"
  }
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[$iterm getInst] != $root} {
      set core_root [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $core_root -location [list $x $y] \
    -buffer_name core_clkdelay -net_name core_clk
  estimate_parasitics -placement
  set lead [sram_lead $sram_clocks]
  incr delays
}
puts [format "sram clocks: %d delay buffers at the core root, lead %.1f ps at the fast corner" $delays $lead]

# timing repair at both corners, setup first, then hold with its margin
repair_timing_helper -setup
set before [llength [$block getInsts]]
repair_timing_helper -hold
puts "hold repair: [expr {[llength [$block getInsts]] - $before}] cells added"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
