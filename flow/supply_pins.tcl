# The grid generator makes a pin of every supply shape that touches the die
# edge. Only the M8 straps are the block's supply pins, so the rest are dropped.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] != "M8"} {
        odb::dbBox_destroy $box
      }
    }
  }
}
