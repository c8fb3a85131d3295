source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set view $::env(VIEW_NAME)

# The view's constraints are the hand-off SDC of this mode and corner, whose
# port budgets already name the reference pin, without its driving cells,
# which the timing model would otherwise count into every arc.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$view \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view.lib
if {$view == "func_ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
