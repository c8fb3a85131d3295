# first placement, only to order the chains
log_cmd global_placement -density [place_density_with_lb_addon]

set block [ord::get_db_block]
set core_chains 15
set longest_chain 800
source $::env(BLOCK_FLOW)/scan_procs.tcl

# flops by clock domain
set core {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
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
