# Both metric lanes' high-order slices and their term multiplexers meet
# between bus stage 2 and the SRAM column, and every terms bit crosses there
# to one multiplexer in each lane. Global routing overflowed M3 over that spot
# by one track on up to 8 gcell edges (runs r33, r38), and PLACE_CAP_BOX can
# keep the placer's cell density down there.
if {$::env(PLACE_CAP_BOX) ne ""} {
  create_blockage -region $::env(PLACE_CAP_BOX) -max_density $::env(PLACE_CAP_DENSITY)
}
