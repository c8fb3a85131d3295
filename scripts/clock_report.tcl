source [file join [file dirname [info script]] timing_setup.tcl]

set faults {}

# the latency of a register is the capture clock delay of the paths into it,
# early from setup checks and late from hold checks, because arrivals at clock
# pins also carry data through the clock gates' latches
proc latencies {clock} {
  set pins {}
  foreach cell [all_registers -cells -clock $clock -edge_triggered] {
    set pin [lindex [get_pins -of_objects $cell -filter "lib_pin_name == D || lib_pin_name == ce_in"] 0]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  set found {}
  foreach path_end [find_timing_paths -to $pins -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$path_end is_check] || [get_name [$path_end target_clk]] ne [get_name $clock]} {
      continue
    }
    set cell [[$path_end pin] instance]
    set side [expr {[$path_end check_role] eq "setup" ? "early" : "late"}]
    dict set found [get_full_name $cell] $side [expr {[$path_end target_clk_delay] * 1e12}]
    dict set found [get_full_name $cell] master [get_property $cell ref_name]
  }
  return $found
}

proc midway {sides} {
  expr {([dict get $sides early] + [dict get $sides late]) / 2.0}
}

# insertion delay and skew of each clock
puts [format "%-9s %9s %10s %10s %10s %10s" clock registers "mean ps" "early ps" "late ps" "skew ps"]
foreach name {clk ring_clk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    lappend faults "clock $name is not defined"
    continue
  }
  set found($name) [latencies $clock]
  set count 0
  foreach cell [all_registers -cells -clock $clock -edge_triggered] {
    incr count [expr {![string match fakeram* [get_property $cell ref_name]]}]
  }
  set total 0.0
  set timed 0
  set early ""
  set late ""
  dict for {cell sides} $found($name) {
    if {[string match fakeram* [dict get $sides master]]} {
      continue
    }
    if {![dict exists $sides early] || ![dict exists $sides late]} {
      continue
    }
    incr timed
    set total [expr {$total + [midway $sides]}]
    if {$early eq "" || [dict get $sides early] < [lindex $early 0]} {
      set early [list [dict get $sides early] $cell]
    }
    if {$late eq "" || [dict get $sides late] > [lindex $late 0]} {
      set late [list [dict get $sides late] $cell]
    }
  }
  if {$timed == 0} {
    lappend faults "clock $name times no register"
    continue
  }
  set mean($name) [expr {$total / $timed}]
  puts [format "%-9s %9d %10.1f %10.1f %10.1f %10.1f" $name $timed $mean($name) \
    [lindex $early 0] [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}]]
  puts "          earliest [lindex $early 1], latest [lindex $late 1]"
  if {$timed < $count} {
    puts "          [expr {$count - $timed}] registers have no timed input and are left out"
  }
}

# SRAM clock pins, which are planned ahead of the registers that drive their inputs
set least ""
if {[info exists ::env(SRAM_LEAD)] && $::env(SRAM_LEAD) ne ""} {
  set least $::env(SRAM_LEAD)
}
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 5} {
  lappend faults "[llength $srams] SRAMs found, 5 expected"
}
# each SRAM's lead is taken over the earliest register that drives one of its
# inputs, and shown over the mean register too
if {[info exists mean(clk)]} {
  puts ""
  puts [format "%-24s %10s %10s %10s %10s %8s %10s" "SRAM" "early ps" "late ps" "mean ps" "lead ps" drivers \
    "over ps"]
  foreach sram $srams {
    set name [get_full_name $sram]
    if {![dict exists $found(clk) $name early] || ![dict exists $found(clk) $name late]} {
      lappend faults "$name has no timed input on clk"
      continue
    }
    set sides [dict get $found(clk) $name]
    set drivers {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
        if {[dict exists $found(clk) [get_full_name $cell] early]} {
          lappend drivers [get_full_name $cell]
        }
      }
    }
    set drivers [lsort -unique $drivers]
    if {[llength $drivers] == 0} {
      lappend faults "$name has no register of clk on its inputs"
      continue
    }
    set earliest ""
    foreach driver $drivers {
      set arrival [midway [dict get $found(clk) $driver]]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    set lead [expr {$earliest - [midway $sides]}]
    puts [format "%-24s %10.1f %10.1f %10.1f %10.1f %8d %10.1f" $name [dict get $sides early] [dict get $sides late] \
      [midway $sides] $lead [llength $drivers] [expr {$mean(clk) - [midway $sides]}]]
    if {$least ne "" && $lead < $least} {
      lappend faults "$name is clocked [format %.1f $lead] ps ahead of the earliest register on its inputs, less than $least ps"
    }
  }
  puts "lead: over the earliest register that drives the SRAM; over: over the mean register"
}

puts ""
if {$ideal} {
  puts "note: clocks are ideal"
}
foreach fault $faults {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  puts "CLOCK REPORT FAIL at $corner ([llength $faults] found)"
  exit 1
}
puts "CLOCK REPORT PASS at $corner[expr {$least eq "" ? "" : ", every SRAM clock at least $least ps ahead of the registers on its inputs"}]"
