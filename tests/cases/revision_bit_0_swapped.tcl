# joins revision bit 0 to its other tie cell, which keeps every tie whole and gives another value
set net [$block findNet {u_regs.u_revision.revision\[0\]}]
set high [[$block findInst {u_regs.u_revision.g_bit\[0\].u_high}] findITerm H]
set low [[$block findInst {u_regs.u_revision.g_bit\[0\].u_low}] findITerm L]
$net setDoNotTouch 0
foreach iterm [list $high $low] {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] != "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
if {[$high getNet] == $net} {
  set from $high
  set to $low
} else {
  set from $low
  set to $high
}
if {[$to getNet] != "NULL"} {
  $to disconnect
}
$from disconnect
$to connect $net
foreach iterm [list $high $low] {
  [$iterm getInst] setDoNotTouch 1
}
