proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc require {name} {
  foreach file [setting $name] {
    if {![file readable $file]} {
      error "$name names $file, which cannot be read"
    }
  }
  return $::env($name)
}

set role [setting ROLE]
if {$role ni {handoff committed}} {
  error "ROLE is $role, not handoff or committed"
}
set sdc [require SDC]
set faults {}

# The hand-off SDC must stand alone: beside comments it may name ports, pins
# and clocks, but no file, script or procedure outside the views.
if {$role eq "handoff"} {
  set channel [open $sdc]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {(?:^|[\[;])\s*(source|exec|open|file|glob|load|package|namespace|interp|read_\w+|include_file|at_mean_arrival|mean_clock_arrival)\M} $line -> word]} {
      lappend faults "$sdc line $number runs '$word': $line"
    } elseif {[regexp {\$(::)?env\(|clock_arrival::} $line]} {
      lappend faults "$sdc line $number reads a variable from outside: $line"
    } elseif {[regexp {(^|[\s\{\"])(/|\./|\.\./|~/)|\.(tcl|sdc|lib|spef)\M} $line]} {
      lappend faults "$sdc line $number names a file: $line"
    }
  }
  close $channel
}

# views and the kit's libraries of this corner
foreach library [require LIBERTY] {
  read_liberty $library
}
read_verilog [require NETLIST]
link_design garwolin_bmt
read_spef [require SPEF]

# Only the committed SDC may resolve its port references, so only its session
# knows that the tree is built.
if {$role eq "committed"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$code} {
  lappend faults "read_sdc $sdc stopped: $message"
}
foreach line [split $log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults "reading $sdc: $line"
  }
}
if {$role eq "handoff" && ([llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival])} {
  lappend faults "reading $sdc loaded at_mean_arrival from outside the views"
}
set_propagated_clock [all_clocks]

# constraints as the timer holds them
set output [setting OUTPUT]
set written [file rootname [file rootname $output]].written.sdc
write_sdc -no_timestamp -digits 6 $written

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# worst slack, total negative slack and every endpoint's worst slack
set channel [open $output w]
puts $channel "sdc $sdc"
set timed {}
foreach {delay role} {max setup min hold} {
  puts $channel "wns $role [ps [sta::worst_slack_cmd $delay]]"
  puts $channel "tns $role [ps [sta::total_negative_slack_cmd $delay]]"
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    lappend faults "no $role path was found"
  }
  # an endpoint can end paths of several groups, so its worst slack is kept
  set slacks {}
  foreach path_end $ends {
    set end [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
    dict set timed $end 1
    dict set timed [get_full_name [get_property $path_end startpoint]] 1
  }
  foreach end [lsort [dict keys $slacks]] {
    puts $channel "endpoint $role $end [ps [dict get $slacks $end]]"
  }
}

# A budget that counts from a pin which the clock does not reach times
# nothing, so every port but the clocks and the constants must start or end
# a path.
set untimed {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  set name [get_full_name $port]
  if {[dict exists $timed $name] || [sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  if {[llength [find_timing_paths $side $port -path_delay min]] == 0
      && [llength [find_timing_paths $side $port -path_delay max]] == 0} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  lappend faults "[llength $untimed] ports start or end no timed path, the first: [join [lrange $untimed 0 4] {, }]"
}
puts $channel "written $written"
foreach fault $faults {
  puts $channel "fault $fault"
}
close $channel
puts "[llength $faults] faults, results in $output"
