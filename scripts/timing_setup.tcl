proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "$name names $file, which cannot be read"
    }
  }
  return $::env($name)
}

# libraries, kit cells first because the first library sets the units
foreach library [require LIBERTY] {
  read_liberty $library
}

# design, from a DEF in openroad or a Verilog netlist in either timer
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  foreach lef [require LEFS] {
    read_lef $lef
  }
  read_def [require DEF]
} else {
  read_verilog [require NETLIST]
  link_design garwolin_bmt
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [require SPEF]
  set parasitics $::env(SPEF)
} else {
  set parasitics "none"
}

# the constraints place port budgets at the mean register arrival only once the
# tree is built, so the flag is set before they are read
set ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc [require SDC]
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unnamed"}]
puts "corner $corner, parasitics $parasitics, clocks [expr {$ideal ? "ideal" : "propagated"}]"

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
