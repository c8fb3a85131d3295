foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Only flops keep their unit's name in the flat netlist, so they carry the colors.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set color 0
  foreach unit {u_dlbus.* {u_capture.* u_chan_est.*} u_cov.* u_update.* {u_regs.* u_ring*}} {
    foreach pattern $unit {
      select -type Inst -name $pattern -highlight $color
    }
    incr color
  }
  save_image -width 480 $::env(IMAGE_FILE)
} false
