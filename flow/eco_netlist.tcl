foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(BASE_NETLIST)
link_design garwolin_bmt

source [file dirname [info script]]/eco_procs.tcl
source $::env(ECO_PATCH)
eco_check
puts [join $::eco_report \n]

write_verilog $::env(NETLIST_FILE)
