source $::env(SCRIPTS_DIR)/load.tcl

# the base takes the leakage recovery, an ECO variant its own last stage
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_5_vt"}]
load_design $source.odb $source.sdc
set_propagated_clock [all_clocks]
global_connect

# Database and DEF go out before the extraction, which drops the router's
# patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v

# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
  write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
