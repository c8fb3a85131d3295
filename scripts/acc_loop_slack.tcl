source [file join [file dirname [info script]] timing_setup.tcl]

set faults {}
set clock [get_clocks clk]
set period [$clock period]

# accumulator registers, sixteen entries of 32 bits
set endpoints {}
foreach cell [all_registers -cells] {
  if {[regexp {^u_cov[./]g_entry\[(\d+)\][./]acc\[(\d+)\]} [get_full_name $cell] -> entry bit]} {
    dict set endpoints "$entry $bit" [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
  }
}
for {set entry 0} {$entry < 16} {incr entry} {
  for {set bit 0} {$bit < 32} {incr bit} {
    if {![dict exists $endpoints "$entry $bit"]} {
      lappend faults "acc\[$bit\] of entry $entry has no register"
    }
  }
}
if {[dict size $endpoints] == 0} {
  error "no accumulator register was found"
}
set pins [get_pins [dict values $endpoints]]

# every start and end pair in the logic must be timed
set pairs {}
foreach pin $pins {
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs timing] {
    dict set pairs [get_full_name $start] [get_full_name $pin] {}
  }
}

# a multicycle path moves the capture edge, which is recovered from the required
# time and must be the next edge for setup and the same edge for hold
proc judge {path_end role} {
  if {[$path_end is_unconstrained]} {
    return "is unconstrained"
  }
  if {[$path_end is_path_delay]} {
    return "has a set_max_delay or set_min_delay"
  }
  if {![$path_end is_check] || [$path_end check_role] ne $role} {
    return "ends on a [$path_end check_role] check"
  }
  if {[get_name [$path_end target_clk]] ne "clk"} {
    return "is captured by [get_name [$path_end target_clk]]"
  }
  set edge [expr {[$path_end data_required_time] - [$path_end target_clk_delay]}]
  set edge [expr {$role eq "setup" ? $edge + [$path_end margin] : $edge - [$path_end margin]}]
  set cycles [expr {round($edge / $::period)}]
  if {$cycles != ($role eq "setup" ? 1 : 0)} {
    return "is captured $cycles cycles after launch"
  }
  return ""
}

set worst {}
set timed_pairs {}
foreach {delay role} {max setup min hold} {
  set timed 0
  foreach start [dict keys $pairs] {
    set ends [find_timing_paths -from [get_pins $start] -to $pins -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $ends {
      set end [get_full_name [$path_end pin]]
      if {![dict exists $pairs $start $end]} {
        continue
      }
      incr timed
      dict set pairs $start $end $role 1
      set slack [$path_end slack]
      if {![dict exists $worst $end $role] || $slack < [dict get $worst $end $role]} {
        dict set worst $end $role $slack
      }
      set fault [judge $path_end $role]
      if {$fault ne ""} {
        lappend faults "$role path $start to $end $fault"
      }
    }
  }

  # a false path or a disabled arc leaves a pair untimed
  set untimed 0
  dict for {start ends} $pairs {
    dict for {end roles} $ends {
      if {![dict exists $roles $role]} {
        incr untimed
        if {$untimed <= 10} {
          lappend faults "no $role path from $start to $end"
        }
      }
    }
  }
  if {$untimed > 10} {
    lappend faults "[expr {$untimed - 10}] more start and end pairs have no $role path"
  }
  lappend timed_pairs "$timed $role"
}

# report
puts ""
puts [format "%-36s %10s %10s" "endpoint" "setup ps" "hold ps"]
set least {setup {} hold {}}
foreach index [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $endpoints]]] {
  set end [dict get $endpoints $index]
  set row {}
  foreach role {setup hold} {
    if {[dict exists $worst $end $role]} {
      set slack [dict get $worst $end $role]
      lappend row [ps $slack]
      if {[dict get $least $role] eq "" || $slack < [lindex [dict get $least $role] 0]} {
        dict set least $role [list $slack $end]
      }
    } else {
      lappend row "-"
    }
  }
  puts [format "%-36s %10s %10s" [file dirname $end] {*}$row]
}

puts ""
puts "accumulator loop at $corner: [dict size $endpoints] endpoints, [dict size $pairs] startpoints"
puts "timed start and end pairs: [join $timed_pairs {, }]"
foreach role {setup hold} {
  if {[dict get $least $role] ne ""} {
    lassign [dict get $least $role] slack end
    puts "worst $role slack [ps $slack] ps at [file dirname $end]"
  }
}
foreach fault $faults {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  puts "ACC LOOP FAIL ([llength $faults] found)"
  exit 1
}
puts "ACC LOOP PASS: no exception and no missing endpoint"
