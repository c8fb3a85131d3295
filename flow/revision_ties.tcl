# The revision bits' tie cells keep their names and nets through the dead
# logic removal and tie fanout repair of the floorplan, the open cell of each
# pair too, so that a metal change can join a bit to its other cell.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match u_regs.u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr kept
  }
}
if {$kept == 0} {
  error "revision ties: no cell under u_regs.u_revision"
}
puts "revision ties: $kept cells kept"
