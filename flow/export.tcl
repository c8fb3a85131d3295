read_db $::env(ODB_FILE)
if {[info exists ::env(DEF_FILE)]} {
  write_def $::env(DEF_FILE)
}

# taps have no function, so the netlist for the equivalence check leaves them out
if {[info exists ::env(NETLIST_FILE)]} {
  set taps {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] == "CORE_WELLTAP"} {
        lappend taps [$master getName]
      }
    }
  }
  write_verilog -remove_cells $taps $::env(NETLIST_FILE)
}
