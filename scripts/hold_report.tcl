source [file join [file dirname [info script]] timing_setup.tcl]

if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
  error "MODE must be func or shift"
}
set mode $::env(MODE)
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : ""}]
if {$output eq ""} {
  error "OUTPUT is not set"
}

proc passes_through {cell} {
  if {[string match hold* [get_name $cell]]} {
    return 1
  }
  set master [get_property $cell liberty_cell]
  expr {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])}
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

proc ps_or_dash {value} {
  if {$value eq "" || [string is alpha $value]} {
    return -
  }
  format %.2f $value
}

# clock tree above a pin, nearest driver first, with the gates on the way
proc clock_tree {pin} {
  set key [get_full_name $pin]
  if {[info exists ::tree($key)]} {
    return $::tree($key)
  }
  set nodes {}
  set gates {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set cell [$driver instance]
      lappend nodes $driver
      set above ""
      if {[passes_through $cell]} {
        set above [get_pins -of_objects $cell -filter "direction == input"]
      } else {
        set above [clock_input $cell]
        if {$above ne ""} {
          lappend gates [get_full_name $cell]
        }
      }
      if {[llength $above] == 1} {
        lassign [clock_tree $above] upper_nodes upper_gates
        set nodes [concat $nodes $upper_nodes]
        set gates [concat $gates $upper_gates]
      }
    }
  }
  set ::tree($key) [list $nodes $gates]
  return $::tree($key)
}

proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [$pin instance]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return sram
  }
  if {$name in {D SI}} {
    return $name
  }
  if {[clock_input $cell] ne ""} {
    return [expr {[get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"] ne "" ? "gate" : "other:$name"}]
  }
  return logic
}

# hold cells and the pins that they serve through buffers and other hold cells
set holds [get_cells hold*]
puts "mode $mode, [llength $holds] hold cells"
set endpoints {}
set through_logic {}
foreach cell $holds {
  set name [get_name $cell]
  set served {}
  set queue [get_pins -of_objects $cell -filter "direction == output"]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[passes_through [$load instance]]} {
        lappend queue [get_pins -of_objects [$load instance] -filter "direction == output"]
        continue
      }
      set kind [endpoint_kind $load]
      if {$kind eq "logic"} {
        lappend through_logic $name
      } else {
        dict set served [get_full_name $load] [list $kind $load]
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      dict set served [get_full_name $port] [list port $port]
    }
  }
  dict set endpoints $name $served
}
set through_logic [lsort -unique $through_logic]
puts "[llength $through_logic] hold cells drive logic other than buffers"

proc gates_text {gates} {
  expr {[llength $gates] ? [join $gates ,] : "-"}
}

set untimed [list - - none - - - - -]

# startpoint, clock arrivals and gates of an endpoint's path
proc describe {end_pin kind slack start_pin capture} {
  set launch -
  set crpr -
  set launch_gates -
  set capture_gates -
  if {[get_property $start_pin is_port]} {
    set start_name [get_full_name $start_pin]
    set start_kind port
  } else {
    set start_cell [$start_pin instance]
    set start_name [get_full_name $start_cell]
    set start_kind register
    set start_clock [clock_input $start_cell]
    if {$start_clock ne ""} {
      set launch [ps_or_dash [get_property $start_clock arrival_min_rise]]
      lassign [clock_tree $start_clock] launch_nodes gates
      set launch_gates [gates_text $gates]
    }
  }
  if {$kind ne "port"} {
    set end_clock [clock_input [$end_pin instance]]
    if {$end_clock ne ""} {
      lassign [clock_tree $end_clock] capture_nodes gates
      set capture_gates [gates_text $gates]
      if {$launch ne "-"} {
        # pessimism on the common part of the two trees is credited back as the
        # timer does. Where only the clock port is shared, the credit is taken
        # as 0, which leaves out the port's driver delay (about 1.5 ps at FF)
        set crpr 0.00
        foreach node $launch_nodes {
          if {$node in $capture_nodes} {
            set crpr [ps_or_dash [expr {[get_property $node arrival_max_rise] - [get_property $node arrival_min_rise]}]]
            break
          }
        }
      }
    }
  }
  list [ps_or_dash [expr {$slack * 1e12}]] $start_name $start_kind $launch [ps_or_dash [expr {$capture * 1e12}]] \
    $crpr $launch_gates $capture_gates
}

# the path ends are read before anything else asks the timer for arrivals,
# which frees them
proc worst_paths {args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -path_delay min -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $slack [$path_end pin] [get_property $path_end startpoint] \
        [$path_end target_clk_delay]]
    }
  }
  set described {}
  dict for {endpoint facts} $found {
    lassign $facts slack end_pin start_pin capture
    set kind [endpoint_kind $end_pin]
    dict set described $endpoint [list $kind [describe $end_pin $kind $slack $start_pin $capture]]
  }
  return $described
}

# worst hold path at every endpoint served through buffers alone
set objects {}
dict for {name served} $endpoints {
  dict for {endpoint facts} $served {
    lassign $facts kind object
    if {$mode eq "func" || $kind eq "SI"} {
      dict set objects $endpoint $object
    }
  }
}
set worst {}
if {[dict size $objects] > 0} {
  set worst [worst_paths -to [dict values $objects] -group_path_count [dict size $objects]]
}
puts "[dict size $objects] endpoints, [dict size $worst] with a hold path"

set stream [open $output.new w]
puts $stream [join {cell endpoint kind reach slack_ps start start_kind launch_ps capture_ps crpr_ps launch_gates \
  capture_gates} "\t"]
set rows 0
foreach cell $holds {
  set name [get_name $cell]
  set served [dict get $endpoints $name]
  set written 0

  # a cell ahead of logic is taken with its worst path to every endpoint behind it
  if {$name in $through_logic} {
    set output_pin [get_pins -of_objects $cell -filter "direction == output"]
    dict for {endpoint found} [worst_paths -through $output_pin -group_path_count 100000] {
      lassign $found kind facts
      if {$mode eq "shift" && $kind ne "SI"} {
        continue
      }
      set reach [expr {[dict exists $served $endpoint] ? "buffers" : "logic"}]
      puts $stream [join [concat [list $name $endpoint $kind $reach] $facts] "\t"]
      incr rows
      incr written
    }
  } else {
    dict for {endpoint facts} $served {
      set kind [lindex $facts 0]
      if {$mode eq "shift" && $kind ne "SI"} {
        continue
      }
      set facts [expr {[dict exists $worst $endpoint] ? [lindex [dict get $worst $endpoint] 1] : $untimed}]
      puts $stream [join [concat [list $name $endpoint $kind buffers] $facts] "\t"]
      incr rows
      incr written
    }
  }
  if {$written == 0 && $mode eq "func"} {
    puts $stream [join [list $name - - - - - none - - - - -] "\t"]
    incr rows
  }
}
close $stream
file rename -force $output.new $output
puts "$rows rows written to $output"
