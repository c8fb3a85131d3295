# Commands of an ECO's patch.tcl, on the loaded block. With ::eco_spares set, each
# gate takes the nearest unused spare cell of its function; without, it is a
# new cell, for the netlist that the equivalence check proves.

set ::eco_block [ord::get_db_block]
array set ::eco_net {}
array set ::eco_undriven {}
array set ::eco_found {}
set ::eco_touched {}
set ::eco_report {}
set ::eco_taken {}

# Names in the netlist carry their brackets bare, the database escapes them.
# A patch must not name synthesis's numbered cells (_012345_), which a new
# synthesis of the same RTL renumbers, so it reaches them with driver_of.
proc eco_inst {name} {
  if {[regexp {^_[0-9]+_$} $name] && ![info exists ::eco_found($name)]} {
    error "eco: $name is a numbered cell of synthesis; name it by driver_of a named pin"
  }
  set inst [$::eco_block findInst $name]
  if {$inst == "NULL"} {
    set inst [$::eco_block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst == "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {path} {
  set slash [string last / $path]
  set inst [eco_inst [string range $path 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm == "NULL"} {
    error "eco: no pin $path"
  }
  return $iterm
}

proc eco_new_net {name} {
  set net [odb::dbNet_create $::eco_block eco_$name]
  if {$net == "NULL"} {
    error "eco: net eco_$name exists already"
  }
  return $net
}

proc eco_touch {net} {
  if {$net != "NULL"} {
    lappend ::eco_touched $net
  }
}

# Spares, their tie nets and the revision's tie cells are dont_touch, which
# the database also holds against a change of connection, so the mark is
# lifted around each change.
proc eco_rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old != "NULL"} {
    eco_touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  if {$net != "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    eco_touch $net
  }
  $inst setDoNotTouch $held
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

proc eco_net_name {net} {
  return [$net getName]
}

# The driver of the net on a named pin, as inst/pin, to name a cut by the
# register or gate that it feeds. The instance may be numbered here, since it
# is found and not named.
proc driver_of {pin} {
  set net [[eco_iterm $pin] getNet]
  if {$net == "NULL"} {
    error "eco: $pin is on no net"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $drivers] != 1} {
    error "eco: the net on $pin has [llength $drivers] drivers"
  }
  set driver [string map {\\ ""} [lindex $drivers 0]]
  set ::eco_found([string range $driver 0 [expr {[string last / $driver] - 1}]]) 1
  return $driver
}

# another pin of the instance that a driver or load belongs to
proc pin_of {path pin} {
  return "[string range $path 0 [string last / $path]]$pin"
}

proc eco_sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# The driver of the one net that every combinational reader of the given
# pins also reads, such as the select that a read multiplexer shares among
# the bits of a register.
proc shared_input {args} {
  set shared ""
  foreach path $args {
    set net [[eco_iterm $path] getNet]
    if {$net == "NULL"} {
      error "eco: $path is on no net"
    }
    set inputs {}
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || [eco_sequential $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
    }
    if {$path eq [lindex $args 0]} {
      set shared [lsort -unique $inputs]
      continue
    }
    set kept {}
    foreach name $shared {
      if {$name in $inputs} {
        lappend kept $name
      }
    }
    set shared $kept
  }
  if {[llength $shared] != 1} {
    error "eco: the readers of [join $args {, }] share [llength $shared] inputs, not one"
  }
  set net [$::eco_block findNet [lindex $shared 0]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set ::eco_found([string range $driver 0 [expr {[string last / $driver] - 1}]]) 1
      return $driver
    }
  }
  error "eco: the shared input [$net getName] has no driving cell"
}

# a signal of the main layout, by its driver
proc signal {name driver} {
  set net [[eco_iterm $driver] getNet]
  if {$net == "NULL"} {
    error "eco: $driver drives no net"
  }
  set ::eco_net($name) $net
  lappend ::eco_report "signal $name: [$net getName], driven by $driver"
}

# The driver moves onto a new net, base, and the old net keeps its loads and
# waits for a gate of the patch to drive it as name.
proc move {name driver base} {
  set iterm [eco_iterm $driver]
  set old [$iterm getNet]
  if {$old == "NULL"} {
    error "eco: $driver drives no net"
  }
  set ::eco_net($name) $old
  set ::eco_undriven($name) 1
  set ::eco_net($base) [eco_new_net $base]
  eco_rewire $iterm $::eco_net($base)
  lappend ::eco_report "move $driver from [$old getName] to [$::eco_net($base) getName]; [$old getName] is $name"
}

# centre of an instance, in database units
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the nets that a gate joins, each net at the mean of its
# pins, so that a net with many loads does not pull the gate away from the
# others.
proc eco_target {nets} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    set pins [$net getITerms]
    if {[llength $pins] == 0} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    foreach iterm $pins {
      lassign [eco_centre [$iterm getInst]] px py
      set net_x [expr {$net_x + $px}]
      set net_y [expr {$net_y + $py}]
    }
    set x [expr {$x + $net_x / [llength $pins]}]
    set y [expr {$y + $net_y / [llength $pins]}]
    incr count
  }
  if {$count == 0} {
    error "eco: no placed pin on the nets of a gate"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc eco_function {master function} {
  return [regexp "^${function}x" [$master getName]]
}

# An unused spare has its inputs on tie nets and drives no other pin.
proc eco_spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net != "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net == "NULL" || ![string match spare_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc eco_spare {function target} {
  lassign $target tx ty
  set best "NULL"
  foreach inst [$::eco_block getInsts] {
    if {![string match spare_* [$inst getName]] || ![eco_function [$inst getMaster] $function]} {
      continue
    }
    if {[lsearch -exact $::eco_taken [$inst getName]] >= 0 || ![eco_spare_unused $inst]} {
      continue
    }
    lassign [eco_centre $inst] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    error "eco: no unused spare $function"
  }
  lappend ::eco_taken [$best getName]
  return $best
}

# The narrowest LVT master of a function, for the netlist alone. The spares
# are RVT, but the equivalence check reads only the LVT and SLVT libraries.
proc eco_new_cell {function name {instance ""}} {
  set best "NULL"
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[eco_function $master $function] && [string match *_ASAP7_75t_L [$master getName]]
          && ($best == "NULL" || [$master getWidth] < [$best getWidth])} {
        set best $master
      }
    }
  }
  if {$best == "NULL"} {
    error "eco: no master for $function"
  }
  if {$instance eq ""} {
    set instance eco_$name
  }
  return [odb::dbInst_create $::eco_block $best [string map {[ \\[ ] \\]} $instance]]
}

# A gate of the patch, with its inputs as pin and signal pairs. Its output is
# a new net, or the old net of a moved driver of the same name. The spare is
# the one nearest the nets that the gate joins, so that a patch names no
# place of a particular layout.
proc gate {name function args} {
  set nets {}
  foreach {pin input} $args {
    if {![info exists ::eco_net($input)]} {
      error "eco: gate $name reads $input, which is not yet defined"
    }
    lappend nets $::eco_net($input)
  }
  if {[info exists ::eco_undriven($name)]} {
    set output $::eco_net($name)
    unset ::eco_undriven($name)
    lappend nets $output
  } else {
    set output [eco_new_net $name]
    set ::eco_net($name) $output
  }

  if {[info exists ::eco_spares]} {
    set target [eco_target $nets]
    set inst [eco_spare $function $target]
    lassign [eco_centre $inst] x y
    set place [format " at (%.3f, %.3f) um" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  } else {
    set inst [eco_new_cell $function $name]
    set place ""
  }

  set joined {}
  foreach {pin input} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    eco_rewire $iterm $::eco_net($input)
    lappend joined "$pin [$::eco_net($input) getName]"
  }
  set iterm [eco_output $inst]
  eco_rewire $iterm $output
  lappend joined "[[$iterm getMTerm] getName] [$output getName]"
  lappend ::eco_report "gate $name $function: [$inst getName] [[$inst getMaster] getName]$place; [join $joined {, }]"
}

# clock port behind the tree's buffers, inverters and clock gates
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [eco_driver $net]
    if {$inst == "NULL"} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc eco_scan_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc eco_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the flop whose scan output reaches a net, back through repeaters
proc eco_scan_source {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[eco_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![eco_repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the next flop of a chain after a flop, forward through repeaters
# What a scan net reaches through repeaters: {flop INST} for the scan input
# of a flip-flop, spares included, or {port BTERM} for a scan output port.
# It must reach exactly one of them.
proc eco_scan_step {net} {
  set start [$net getName]
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[eco_repeater $inst] && [$iterm isInputSignal]} {
          lappend next [[eco_output $inst] getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    error "eco: scan net $start reaches [llength $found] scan inputs or outputs, not one"
  }
  return [lindex $found 0]
}

proc eco_distance {first second} {
  lassign [eco_centre $first] x0 y0
  lassign [eco_centre $second] x1 y1
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# A flop of the patch, whose QN drives the new signal name. Its D is the
# signal data, which a later gate may drive, since a register's next state
# usually reads the register. The clock is the leaf net nearest to the flop
# among those that clock the registers matching a pattern of clock_from, and
# the flop is spliced into the nearest hop between two flops of that clock.
# SE is taken from the flop behind the splice. The spare is the one nearest
# those registers, found by the pattern rather than by a place of a
# particular layout. Without spares the new cell is named -register NAME, as
# synthesis names the register.
proc flop {name data clock_from args} {
  array set option {-register ""}
  foreach {key value} $args {
    if {![info exists option($key)]} {
      error "eco: flop $name has no option $key"
    }
    set option($key) $value
  }

  if {![info exists ::eco_net($data)]} {
    set ::eco_net($data) [eco_new_net $data]
    set ::eco_undriven($data) 1
  }
  set output [eco_new_net $name]
  set ::eco_net($name) $output

  # registers of the named tree, with * the only wildcard
  set pattern [string map {[ \\[ ] \\]} $clock_from]
  set registers {}
  foreach inst [$::eco_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "eco: no register matches $clock_from"
  }

  if {[info exists ::eco_spares]} {
    set x 0
    set y 0
    foreach register $registers {
      lassign [eco_centre $register] px py
      incr x $px
      incr y $py
    }
    set count [llength $registers]
    set target [list [expr {$x / $count}] [expr {$y / $count}]]
    set inst [eco_spare SDFH $target]
  } else {
    set inst [eco_new_cell SDFH $name $option(-register)]
  }

  # nearest leaf of the tree, by the place of its driver
  set clock "NULL"
  foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    set net [[$register findITerm CLK] getNet]
    set driver [eco_driver $net]
    if {$clock == "NULL" || ($driver != "NULL" && [eco_distance $driver $inst] < $clock_distance)} {
      set clock $net
      set clock_distance [expr {$driver == "NULL" ? 0 : [eco_distance $driver $inst]}]
    }
  }
  set root [eco_clock_root $clock]
  if {$root eq ""} {
    error "eco: the clock net [$clock getName] of $clock_from reaches no clock port"
  }

  # the hop to splice
  set after "NULL"
  foreach candidate [$::eco_block getInsts] {
    if {![eco_scan_flop $candidate] || [[$candidate findITerm SI] getNet] == "NULL"} {
      continue
    }
    set source [eco_scan_source [[$candidate findITerm SI] getNet]]
    if {$source eq "" || [eco_clock_root [[$candidate findITerm CLK] getNet]] ne $root
        || [eco_clock_root [[$source findITerm CLK] getNet]] ne $root} {
      continue
    }
    set distance [expr {[eco_distance $candidate $inst] + [eco_distance $source $inst]}]
    if {$after == "NULL" || $distance < $best_distance} {
      set after $candidate
      set before $source
      set best_distance $distance
    }
  }
  if {$after == "NULL"} {
    error "eco: no scan hop between two flops of $root"
  }
  set scan_in [[$after findITerm SI] getNet]
  set scan_enable [[$after findITerm SE] getNet]

  eco_rewire [$inst findITerm D] $::eco_net($data)
  eco_rewire [$inst findITerm CLK] $clock
  eco_rewire [$inst findITerm SE] $scan_enable
  eco_rewire [$inst findITerm SI] $scan_in
  eco_rewire [$inst findITerm QN] $output
  eco_rewire [$after findITerm SI] $output

  set place ""
  if {[info exists ::eco_spares]} {
    lassign [eco_centre $inst] x y
    set place [format " at (%.3f, %.3f) um" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  lappend ::eco_report "flop $name SDFH: [$inst getName] [[$inst getMaster] getName]$place;\
 D [$::eco_net($data) getName], CLK [$clock getName], SE [$scan_enable getName], SI [$scan_in getName],\
 QN [$output getName]; scan [$before getName] -> [$inst getName] -> [$after getName]"
  set ::eco_flop($name) $inst
}

# A revision bit is re-joined to the tie cell of value, and the other cell
# takes the net that the first one drove alone.
proc tie {bit value} {
  set high [eco_iterm $bit.u_high/H]
  set low [eco_iterm $bit.u_low/L]
  set from [expr {$value ? $low : $high}]
  set to [expr {$value ? $high : $low}]
  set used [$from getNet]
  set spare [$to getNet]
  if {$used == "NULL" || [llength [$used getITerms]] < 2} {
    error "eco: $bit is not driven by its tie cell of [expr {1 - $value}]"
  }
  eco_rewire $from NULL
  eco_rewire $to $used
  eco_rewire $from $spare
  lappend ::eco_report "tie $bit: [$used getName] from [[$from getInst] getName] to [[$to getInst] getName]"
}

proc eco_check {} {
  set open [array names ::eco_undriven]
  if {$open != ""} {
    error "eco: no gate drives [join $open {, }]"
  }
}
