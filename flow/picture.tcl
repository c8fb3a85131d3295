foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Only flops keep their unit's name in the flat netlist, so they carry the
# colors, with the spare groups in a color of their own. The routed picture shows the signal layers instead,
# and an ECO's picture its spare cells and rerouted nets.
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
  } elseif {[info exists ::env(ECO_SPARES)]} {
    # an ECO: its spare cells and the nets it rerouted, near the spares
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    foreach layer {M2 M3 M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set box {}
    foreach name $::env(ECO_SPARES) {
      set inst [$block findInst $name]
      if {$inst == "NULL"} {
        error "picture: no instance $name"
      }
      gui::highlight_inst [$inst getName] 2
      set bbox [$inst getBBox]
      lappend box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    foreach name $::env(ECO_NETS) {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net == "NULL"} {
        error "picture: no net $name"
      }
      gui::highlight_net [$net getName] 1
    }
    set margin [expr {12 * $units}]
    set x0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]]
    set area [list [expr {double($x0 - $margin) / $units}] [expr {double($y0 - $margin) / $units}] \
      [expr {double($x1 + $margin) / $units}] [expr {double($y1 + $margin) / $units}]]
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
  if {[info exists area]} {
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
  } else {
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
  }
} false
