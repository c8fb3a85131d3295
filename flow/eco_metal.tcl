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

# only the nets whose pins changed lose their wires
set rerouted {}
foreach net [lsort -unique $::eco_touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "eco: [llength $rerouted] nets to route: [join [lsort $rerouted] { }]"
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "patched, global route"
report_checks -path_delay max -through [get_pins -of_objects [get_nets $rerouted]] -group_path_count 3 \
  -format end
report_checks -path_delay min -through [get_pins -of_objects [get_nets $rerouted]] -group_path_count 3 \
  -format end

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) == "global_route"} {
  exit
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_metal_drc.rpt -verbose 1
global_connect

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
