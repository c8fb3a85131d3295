source [file join [file dirname [info script]] timing_setup.tcl]

# reference pins that at_mean_arrival chose in this session
set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $label} {
    error "at_mean_arrival chose two reference pins for $clock"
  }
  dict set chosen $clock $label
}

# The pin is written by name and must find the same pin again, so a name that
# also matches another pin as a pattern is refused.
dict for {clock label} $chosen {
  set found [get_pins -quiet [list $label]]
  if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $label} {
    error "reference pin $label of $clock does not find itself by name"
  }
  puts "$clock reference pin $label"
}

# committed text with the at_mean_arrival lines replaced
set source [require SDC]
set channel [open $source]
set text [read -nonewline $channel]
close $channel

set lines [list "# generated from $source at $corner by [info script], do not edit"]
foreach line [split $text \n] {
  if {[regexp {^\s*#} $line]} {
    lappend lines $line
  } elseif {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    continue
  } elseif {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
    if {![dict exists $chosen $clock]} {
      error "at_mean_arrival chose no reference pin for $clock"
    }
    lappend lines "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {[dict get $chosen $clock]}\]\]"
  } elseif {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_arrival)\M} $line]} {
    error "$source has a line that this script can't resolve: $line"
  } else {
    lappend lines $line
  }
}

set output $::env(OUTPUT)
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "wrote $output"
