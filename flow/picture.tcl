foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Only flops keep their unit's name in the flat netlist, so they carry the
# colors, with the spare groups in a color of their own. The routed picture shows the signal layers instead.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(ROUTING)]} {
    foreach layer {M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  } else {
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    set color 0
    foreach unit {u_dlbus.* {u_capture.* u_chan_est.*} u_cov.* u_update.* {u_regs.* u_ring*} spare_*} {
      foreach pattern $unit {
        select -type Inst -name $pattern -highlight $color
      }
      incr color
    }
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} false
