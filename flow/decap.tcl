# The platform gives M8 no resistance, which stops the drop analysis, so it
# takes the value of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3

analyze_power_grid -net VDD -corner slow

# Decap takes half of the free sites, where the static drop is worst, and the
# other half is left to fill cells, which an ECO may take for new cells. A
# DECAPxN has N transistor pairs the size of INVx1's, so it is taken as N times
# INVx1's input capacitance of 0.64 fF.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set free [expr {$free - double([$box getDX]) * [$box getDY]}]
}
set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
set capacitance_per_area [expr {10 * 0.643 / ([$decap getWidth] * [$decap getHeight])}]
set target [expr {0.5 * $free * $capacitance_per_area}]
puts [format "decap: %.0f um2 free, %.1f pF aimed for" [expr {$free / [$block getDbUnitsPerMicron] ** 2}] \
  [expr {$target / 1000}]]
insert_decap -target_cap $target -cells {
  DECAPx10_ASAP7_75t_L 6.43
  DECAPx6_ASAP7_75t_L 3.86
  DECAPx4_ASAP7_75t_L 2.57
  DECAPx2_ASAP7_75t_L 1.29
  DECAPx1_ASAP7_75t_L 0.64
}
global_connect
