# The platform prices clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# SRAM clock gates leave the clock net before the tree is built, because the
# tree would balance the SRAM clocks against the registers. They get a branch
# of their own once the tree stands. Each gate drives the SRAM's 25 fF clock
# pin, which an ICGx1 does with 300 ps of slew at SS, and clock gates are
# barred from resizing, so the gate is sized here.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      [$gate findITerm CLK] disconnect
      $gate swapMaster $strong_gate
      incr detached
    }
  }
}
puts "sram clocks: $detached gates detached from the clock net"
