# The worst setup paths run between the trees of two clock gates, and each
# loses the skew between them and the derate on the unshared part of the
# trees. While the worst path of clk is launched later than it is captured by
# more than CLOCK_SKEW_LIMIT at the slow corner, the capture gate's clock
# takes a delay buffer, as long as the paths from that gate's registers keep
# CLOCK_SKEW_RESERVE more slack than the worst path. The caller gives
# insert_delay, which places the buffer and updates the parasitics.

proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc clock_pin {pin} {
  get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"
}

# register-to-register paths of clk within CLOCK_SKEW_WINDOW of the worst, worst first
proc register_paths {} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack]
  set found {}
  set worst ""
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "output" || [clock_pin $start] eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    } elseif {$slack > $worst + $::env(CLOCK_SKEW_WINDOW)} {
      break
    }
    lappend found $path
  }
  return $found
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc delay_capture_gates {rounds report_name} {
  set limit $::env(CLOCK_SKEW_LIMIT)
  set reserve $::env(CLOCK_SKEW_RESERVE)
  set skipped {}
  set delays 0
  set report [open $::env(REPORTS_DIR)/$report_name w]
  puts $report [format "%-60s %9s %9s %9s" "capture gate" "slack ps" "skew ps" "out ps"]
  # Each round delays the capture gate of the most critical path in the window
  # that is launched later than it is captured by more than the limit and whose
  # gate has room; a gate without room is not tried again.
  while {$delays < $rounds} {
    set paths [register_paths]
    if {[llength $paths] == 0} {
      puts "clock skew: no register path of clk found"
      break
    }
    set worst [get_property [lindex $paths 0] slack]
    set chosen ""
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set skew [expr {[clock_arrival [clock_pin $start] slow] - [clock_arrival [clock_pin $end] slow]}]
      if {$skew <= $limit} {
        continue
      }
      set gate [gate_above [sta::sta_to_db_inst [get_cells -of_objects $end]]]
      if {$gate eq "" || [$gate getName] in $skipped} {
        continue
      }
      set slack [get_property $path slack]
      set out [get_property [lindex [find_timing_paths -path_delay max -scenes slow -from [gate_registers $gate] \
        -group_path_count 1] 0] slack]
      puts $report [format "%-60s %9.1f %9.1f %9.1f" [$gate getName] $slack $skew $out]
      if {$out - $worst < $reserve} {
        lappend skipped [$gate getName]
        continue
      }
      set chosen $gate
      break
    }
    if {$chosen eq ""} {
      break
    }
    insert_delay -buffer_cell $::env(CLOCK_SKEW_CELL) -load_pins [get_pins [$chosen getName]/CLK] \
      -buffer_name clock_skew -net_name clock_skew
    incr delays
  }
  close $report
  puts "clock skew: $delays delay buffers in front of capture gates, worst path [format %.1f $worst] ps"
}
