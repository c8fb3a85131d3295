# moves a spare flop one site east and joins its output to a net, as a legalisation or repair might
set inst [$block findInst spare_00_flop_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
[$inst findITerm QN] connect [odb::dbNet_create $block spare_00_moved]
