set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNxN becomes SDFHxN. Both give QN = !D in function, but odb cannot
# swap masters with different pin lists, so the flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive library]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      error "[$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$library] $name]
  foreach {pin net} $connections {
    if {$net != "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# Clock gates that synthesis inferred have their test enable tied low, and
# would stop the shift clock. Those of the RTL's bmt_clock_gate, named u_icg,
# keep the test enable that the RTL gave them.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_icg [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {$tie == $scan_enable} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr opened
  if {$tie != "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [lindex [$tie getITerms] 0]
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie
    }
  }
}
puts "scan swap: $opened inferred clock gates take scan_en"

# Exceptions that named a rebuilt flop went with it, so the constraints are read again.
read_sdc $::env(BLOCK_SDC)
