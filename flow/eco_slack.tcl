source [file join [file dirname [info script]] .. scripts timing_setup.tcl]

require ITEMS
if {![info exists ::env(DELAY)] || $::env(DELAY) ni {max min}} {
  error "DELAY must be max or min"
}
set delay $::env(DELAY)
if {![info exists ::env(OUTPUT)] || $::env(OUTPUT) eq ""} {
  error "OUTPUT is not set"
}

# worst slack in ps of the paths that the options select, or none
proc worst {args} {
  set worst none
  foreach path [find_timing_paths -path_delay $::delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "none" ? "none" : [format %.1f $worst]}
}

proc register_pins {net} {
  set clocks {}
  set data {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clocks $pin
      foreach name {D SI} {
        set input [get_pins -quiet [get_full_name [$pin instance]]/$name]
        if {$input ne ""} {
          lappend data $input
        }
      }
    }
  }
  list $clocks $data
}

set rows {}
set items [open $::env(ITEMS)]
foreach line [split [read $items] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line kind name
  switch -- $kind {
    flop {
      lappend rows [list flop $name/D [worst -to [get_pins $name/D]]]
      lappend rows [list flop $name/QN [worst -from [get_pins $name/CLK]]]
    }
    hop {
      lappend rows [list hop $name [worst -to [get_pins $name]]]
    }
    net {
      lappend rows [list net $name [worst -through [get_nets $name]]]
    }
    clock {
      lassign [register_pins $name] clocks data
      if {[llength $clocks] == 0} {
        error "clock net $name clocks no register"
      }
      lappend rows [list clock $name [worst -to $data]]
      lappend rows [list launch $name [worst -from $clocks]]
    }
    default {
      error "unknown item kind $kind in $::env(ITEMS)"
    }
  }
}
close $items

set table [open $::env(OUTPUT) w]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "[llength $rows] rows, $delay slack in ps"
