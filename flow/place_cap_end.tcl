# The legalizer counts taps under a partial blockage as faults, so the cap of
# flow/place_cap.tcl goes once global placement is done.
set capped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] == 0 && [$blockage getMaxDensity] == $::env(PLACE_CAP_DENSITY)} {
    odb::dbBlockage_destroy $blockage
    incr capped
  }
}
if {$capped != ($::env(PLACE_CAP_BOX) ne "")} {
  error "placement cap: $capped blockages of $::env(PLACE_CAP_DENSITY)% found, [expr {$::env(PLACE_CAP_BOX) ne ""}] expected"
}
