source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_slack {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $setup $hold]
}

# the base on its own extraction, then on global-route estimates, the scale
# on which the change is judged before detailed routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BASE_RESULTS)/6_final_$corner.spef
}
report_slack "base, extracted"
global_route -start_incremental
estimate_parasitics -global_routing
report_slack "base, global route"

# every gate of the patch takes a spare, so that no cell is added or moved
set ::eco_spares 1
source $::env(BLOCK_FLOW)/eco_procs.tcl
source $::env(ECO_PATCH)
eco_check

set listing [open $::env(REPORTS_DIR)/eco_patch.txt w]
puts $listing [join $::eco_report \n]
close $listing
puts [join $::eco_report \n]

# Scan chains of the patched layout, traced from each scan input through
# repeaters, in the form of the stitching report. Every flop but the unused
# spares must stand on a chain.
set chained 0
set report [open $::env(REPORTS_DIR)/scan_chains_eco.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "last flop"]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] != "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    lassign [eco_scan_step $net] kind step
    if {$kind eq "port"} {
      break
    }
    lappend flops $step
    set net [[$step findITerm QN] getNet]
  }
  if {[$step getName] ne "scan_out\[$chain\]"} {
    error "eco: scan chain $chain ends at [$step getName]"
  }
  set clock [eco_clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  puts $report [format "%-6d %-9s %7d  %s" $chain $clock [llength $flops] \
    [string map {\\ ""} [[lindex $flops end] getName]]]
  incr chained [llength $flops]
}
close $report
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && ([eco_scan_flop $inst] || [lsearch -exact $::eco_taken [$inst getName]] >= 0)} {
    incr flop_count
  }
}
puts "eco: $chained of $flop_count flops on $chain scan chains"
if {$chained != $flop_count} {
  error "eco: [expr {$flop_count - $chained}] flops are on no scan chain"
}

# only the nets whose pins changed lose their wires
set rerouted {}
foreach net [lsort -unique $::eco_touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "eco: [llength $rerouted] nets to route: [join [lsort $rerouted] { }]"

# the timing items of the change, for the slack report of the final layout
set items [open $::env(REPORTS_DIR)/eco_items.txt w]
foreach name [array names ::eco_flop] {
  set flop $::eco_flop($name)
  puts $items "flop [$flop getName]"
  puts $items "hop [$flop getName]/SI"
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      puts $items "hop [[$iterm getInst] getName]/SI"
    }
  }
}
foreach name [lsort $rerouted] {
  set kind net
  if {[eco_clock_root [$block findNet $name]] eq ""} {
    puts $items "$kind $name"
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set kind clock
    }
  }
  puts $items "$kind $name"
}
close $items
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "patched, global route"
report_checks -path_delay max -through [get_pins -of_objects [get_nets $rerouted]] -group_path_count 3 \
  -format end
report_checks -path_delay min -through [get_pins -of_objects [get_nets $rerouted]] -group_path_count 3 \
  -format end

report_checks -path_delay max -through [get_pins -of_objects [get_nets $rerouted]] -fields {capacitance slew}

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) == "global_route"} {
  exit
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_metal_drc.rpt -verbose 1
global_connect

# The router's report lists the violations left at its end, so an empty
# report is a clean route.
set drc_report $::env(REPORTS_DIR)/5_6_eco_metal_drc.rpt
if {![file exists $drc_report]} {
  error "eco: the router wrote no violation report"
}
if {[file size $drc_report] > 0} {
  error "eco: detailed routing left violations, listed in $drc_report"
}
puts "eco: detailed routing clean"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_metal.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco_metal.spef
}
report_slack "patched, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_pins -of_objects [get_nets $rerouted]] -group_path_count 3
report_checks -path_delay min -through [get_pins -of_objects [get_nets $rerouted]] -group_path_count 3

write_db $::env(RESULTS_DIR)/5_6_eco_metal.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco_metal.sdc
