define_corners slow fast
foreach lib $::env(PNR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PNR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# summary
puts "cells [llength [get_cells *]]"
report_design_area
puts "setup, slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "hold, fast corner, ideal clocks"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {input_pin slew capacitance fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 40 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
