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

# a path's clock arrivals and CRPR credit are read from the timer's own path
# report, because the path end gives neither the launch arrival nor the
# credit, and a line of that report that is not understood is a fault
proc path_clocks {path_end} {
  with_output_to_variable text [list sta::report_path_end $path_end]
  set section head
  set found [dict create launch_gate - capture_gate -]
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$section eq "head"} {
      if {[regexp {^(Startpoint|Endpoint): (\S+)} $line -> key name]} {
        dict set found [string tolower $key] $name
        continue
      }
      if {[regexp {^\s+\(.*\)$} $line] || [regexp {^Path (Group|Type): } $line]
          || [regexp {^\s*Delay\s+Time\s+Description$} $line] || [regexp {^-+$} $line]} {
        continue
      }
      set section launch
    }
    if {[regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$} $line -> time label]} {
      if {$section eq "launch" && $label eq "data arrival time"} {
        set section capture
      } elseif {$section eq "capture" && $label eq "data required time"} {
        set section summary
      } elseif {[string match slack* $label]} {
        dict set found slack $time
      }
      continue
    }
    if {$section ni {launch capture} || ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(.+?)\s*$} $line -> delay time what]} {
      error "unparsed line '[string trim $line]'"
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
      dict set found ${section}_edge $time
    } elseif {[regexp {^(\S+) \((\S+)\)$} $what -> pin master]} {
      set point [dict get $found [expr {$section eq "launch" ? "startpoint" : "endpoint"}]]
      if {[string match ICG* $master] && [string match */GCLK $pin] && ![dict exists $found ${section}_pin]} {
        dict set found ${section}_gate [string range $pin 0 end-5]
      }
      if {![dict exists $found ${section}_pin]} {
        dict lappend found ${section}_clock [list $pin $time]
      }
      if {![dict exists $found ${section}_pin] && ($pin eq $point || [string first $point/ $pin] == 0)} {
        dict set found ${section}_pin $pin
        dict set found ${section}_time $time
        dict set found ${section}_port [expr {$master in {in out}}]
      }
    } elseif {$what eq "clock reconvergence pessimism"} {
      dict set found crpr $delay
    } elseif {$what ni {"clock source latency" "clock uncertainty" "library setup time" "clock gating setup time"
                        "input external delay" "clock network delay (propagated)" "clock network delay (ideal)"}} {
      error "unparsed line '[string trim $line]'"
    }
  }
  foreach key {launch_edge launch_time launch_pin capture_edge capture_time capture_pin slack} {
    if {![dict exists $found $key]} {
      error "no [string map {_ " "} $key] in the path report"
    }
  }
  dict set found launch [expr {[dict get $found launch_time] - [dict get $found launch_edge]}]
  dict set found capture [expr {[dict get $found capture_time] - [dict get $found capture_edge]}]

  # unshared clock delays below the last pin common to launch and capture.
  # The timer gives no CRPR credit where they share the clk port alone, so
  # there they count from the clock edge
  set shared 0
  foreach launch [dict get $found launch_clock] capture [dict get $found capture_clock] {
    if {[lindex $launch 0] ne [lindex $capture 0]} {
      break
    }
    incr shared
  }
  if {$shared > 1} {
    set common [lindex [dict get $found launch_clock] $shared-1 0]
    dict set found common [regsub {/[^/]+$} $common ""]
    dict set found launch_below [expr {[dict get $found launch_time] - [lindex [dict get $found launch_clock] $shared-1 1]}]
    dict set found capture_below [expr {[dict get $found capture_time] - [lindex [dict get $found capture_clock] $shared-1 1]}]
  } else {
    dict set found common [expr {$shared == 1 ? "port [lindex [dict get $found launch_clock] 0 0]" : "none"}]
    dict set found launch_below [dict get $found launch]
    dict set found capture_below [dict get $found capture]
  }
  return $found
}

# worst setup paths and the skew that they lose
set skew_limit ""
if {[info exists ::env(SKEW_MAX)] && $::env(SKEW_MAX) ne ""} {
  set skew_limit $::env(SKEW_MAX)
}
set ten_limit ""
if {[info exists ::env(SKEW_MAX_TEN)] && $::env(SKEW_MAX_TEN) ne ""} {
  set ten_limit $::env(SKEW_MAX_TEN)
}
set path_count 10
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 4
set paths {}
set launchers [all_registers -clock clk -edge_triggered -clock_pins]
# The search reaches far past the ten paths listed: at FF the worst paths from
# the registers of clk end at output ports or under the crossing bound, which
# the list leaves out, and a search of ten found no path at all (r33).
foreach path_end [find_timing_paths -from $launchers -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -sort_by_slack] {
  if {[llength $paths] < $path_count && [$path_end is_check] && ![$path_end is_path_delay]} {
    lappend paths $path_end
  }
}
puts ""
puts [format "%-9s %10s %10s %10s %10s %10s %10s %10s %10s %10s  %s" "path" "slack ps" "launch ps" "capture ps" "skew ps" \
  "CRPR ps" "L ps" "C ps" "derate ps" "lost ps" "endpoint, then the last common cell, launch and capture gates"]
if {[llength $paths] == 0} {
  lappend faults "no setup path from a register of clk to a register is timed"
}

# L and C are the report's derated clock delays below the last common pin,
# divided by the constraints' derate of their side (late 1.05, early 0.95),
# which gives exactly the timer's delays with the derate unset
set derate 0.05
set worst ""
set over {}
set rank 0
foreach path_end $paths {
  incr rank
  if {[catch {path_clocks $path_end} clocks]} {
    lappend faults "setup path $rank: $clocks"
    continue
  }
  set endpoint [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  if {abs($slack - [dict get $clocks slack]) > 0.01 || abs($capture - [dict get $clocks capture]) > 0.01} {
    lappend faults "setup path $rank to $endpoint: the path report does not match the timer's slack or capture arrival"
    continue
  }
  if {[dict get $clocks launch_port]} {
    lappend faults "setup path $rank to $endpoint starts at a port"
    continue
  }
  if {![dict exists $clocks crpr]} {
    lappend faults "setup path $rank to $endpoint has no CRPR line"
    continue
  }
  set launch [dict get $clocks launch]
  set skew [expr {$launch - $capture}]
  set lost [expr {$skew - [dict get $clocks crpr]}]
  set unshared_launch [expr {[dict get $clocks launch_below] / (1 + $derate)}]
  set unshared_capture [expr {[dict get $clocks capture_below] / (1 - $derate)}]
  puts [format "%-9d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $rank $slack $launch $capture $skew \
    [dict get $clocks crpr] $unshared_launch $unshared_capture [expr {$derate * ($unshared_launch + $unshared_capture)}] \
    $lost $endpoint]
  puts "          [dict get $clocks common]: [dict get $clocks launch_gate] > [dict get $clocks capture_gate]"
  if {$worst eq ""} {
    set worst [list $rank $lost [dict get $clocks launch_gate] [dict get $clocks capture_gate]]
  }
  if {$ten_limit ne "" && $lost > $ten_limit} {
    lappend over "$rank ([format %.1f $lost] ps)"
  }
}
puts "skew: launch minus capture clock arrival; lost: skew less the CRPR credit, which the slack already has"
puts "L, C: launch and capture clock delay below the last common cell without derate; derate: $derate (L + C),\
  so that lost is about L - C + derate"
if {$worst ne "" && $skew_limit ne "" && [lindex $worst 1] > $skew_limit} {
  lappend faults "setup path [lindex $worst 0] loses [format %.1f [lindex $worst 1]] ps to skew after CRPR, more than $skew_limit ps"
}
if {[llength $over] == 1} {
  lappend faults "setup path [lindex $over 0] of the ten worst loses more than $ten_limit ps to skew after CRPR"
} elseif {[llength $over] > 1} {
  lappend faults "setup paths [join [lrange $over 0 end-1] ", "] and [lindex $over end] of the ten worst lose more than\
    $ten_limit ps to skew after CRPR"
}

# the registers of a clock gate are found below its GCLK pin through the
# buffers and inverters of its tree, and a gate met on the way is its child
proc gate_tree {gate} {
  set registers {}
  set children {}
  set others {}
  set depth 0
  set queue [lmap pin [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] {list $pin 0}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item pin level
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        lappend children [get_full_name $cell]
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [list $output [expr {$level + 1}]]
        }
      } elseif {[dict exists $::register_clock_pins [get_full_name $load]]} {
        lappend registers [get_full_name $cell]
        set depth [expr {max($depth, $level)}]
      } else {
        lappend others [get_full_name $load]
      }
    }
  }
  list $registers $children $others $depth
}

# a gate's own arrival is taken from the clock paths at its GCLK pin alone,
# because data through the gate's latch also arrives there
proc gate_arrival {gate} {
  set early ""
  set late ""
  foreach pin [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] {
    foreach vertex [$pin vertices] {
      foreach side {min max} {
        set iterator [$vertex path_iterator rise $side]
        while {[$iterator has_next]} {
          set path [$iterator next]
          if {[get_full_name [[$path start_path] pin]] ne "clk"} {
            continue
          }
          set arrival [expr {[$path arrival] * 1e12}]
          if {$side eq "min" && ($early eq "" || $arrival < $early)} {
            set early $arrival
          }
          if {$side eq "max" && ($late eq "" || $arrival > $late)} {
            set late $arrival
          }
        }
        $iterator finish
      }
    }
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set plan_tolerance ""
if {[info exists ::env(PLAN_TOLERANCE)] && $::env(PLAN_TOLERANCE) ne ""} {
  set plan_tolerance $::env(PLAN_TOLERANCE)
}
set spread_limit ""
if {[info exists ::env(GATED_SPREAD_MAX)] && $::env(GATED_SPREAD_MAX) ne ""} {
  set spread_limit $::env(GATED_SPREAD_MAX)
}
set register_clock_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set gates {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {"clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
    lappend gates $cell
  }
}
if {[llength $gates] == 0} {
  lappend faults "no clock gate on clk"
}
if {[info exists mean(clk)] && [llength $gates] > 0} {
  set parent {}
  set gate_registers {}
  set gate_depth {}
  set gated {}
  set tree {}
  set others 0
  foreach gate $gates {
    set name [get_full_name $gate]
    lassign [gate_tree $gate] registers children loads depth
    dict set gate_registers $name $registers
    dict set gate_depth $name $depth
    incr others [llength $loads]
    foreach child $children {
      dict set parent $child $name
    }
    set arrivals {}
    foreach register $registers {
      dict set gated $register $name
      if {[dict exists $found(clk) $register early] && [dict exists $found(clk) $register late]
          && ![string match fakeram* [dict get $found(clk) $register master]]} {
        lappend arrivals [midway [dict get $found(clk) $register]]
      }
    }
    dict set tree $name $arrivals
  }

  set total 0.0
  set count 0
  dict for {cell sides} $found(clk) {
    if {![dict exists $gated $cell] && [dict exists $sides early] && [dict exists $sides late]
        && ![string match fakeram* [dict get $sides master]]} {
      set total [expr {$total + [midway $sides]}]
      incr count
    }
  }
  if {$count == 0} {
    lappend faults "no ungated register of clk is timed"
    set ungated 0.0
  } else {
    set ungated [expr {$total / $count}]
  }

  set rows {}
  set empty 0
  dict for {name arrivals} $tree {
    if {[llength $arrivals] == 0} {
      incr empty
      continue
    }
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set group [expr {[dict exists $parent $name] ? [dict get $parent $name] : "clk"}]
    set own [gate_arrival [get_cells $name]]
    if {$own eq ""} {
      lappend faults "$name has no arrival of clk at its GCLK pin"
      set insertion ""
    } else {
      set insertion [expr {$average - $own}]
    }
    lappend rows [list $name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $average \
      [tcl::mathfunc::max {*}$arrivals] [expr {$average - $ungated}] $group [dict get $gate_depth $name] $insertion]
  }
  puts ""
  puts "gated trees of clk: [llength $gates] gates, [llength $rows] with timed registers, ungated registers $count at\
    mean [format %.1f $ungated] ps"
  if {$empty > 0} {
    puts "          $empty gates clock no timed register (SRAMs alone, or untimed) and are left out"
  }
  if {$others > 0} {
    puts "          $others clock loads below gates are neither registers, gates, buffers nor inverters"
  }
  if {[llength $rows] == 0} {
    lappend faults "no gated tree of clk times a register"
  }

  # sibling gates share a parent, which is clk for a gate of the top tree
  set widest ""
  foreach group [lsort -unique [lmap row $rows {lindex $row 6}]] {
    set siblings {}
    foreach row $rows {
      if {[lindex $row 6] eq $group} {
        lappend siblings $row
      }
    }
    set siblings [lsort -real -index 3 $siblings]
    set spread [expr {[lindex $siblings end 3] - [lindex $siblings 0 3]}]
    puts [format "siblings below %s: %d gates, means %.1f to %.1f ps, spread %.1f ps" $group [llength $siblings] \
      [lindex $siblings 0 3] [lindex $siblings end 3] $spread]
    puts "          earliest [lindex $siblings 0 0], latest [lindex $siblings end 0]"
    if {$widest eq "" || $spread > [lindex $widest 1]} {
      set widest [list $group $spread]
    }
  }

  # earliest and latest gated trees
  puts ""
  puts [format "%-44s %10s %10s %10s %10s %10s %10s %6s %12s" gate registers "min ps" "mean ps" "max ps" "ungated ps" \
    "all ps" depth "insertion ps"]
  set ranked [lsort -real -index 3 $rows]
  if {[llength $ranked] > 10} {
    set ranked [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]]
  }

  # with the trees of the worst setup path
  if {$worst ne ""} {
    foreach row $rows {
      if {[lindex $row 0] in [lrange $worst 2 3] && $row ni $ranked} {
        lappend ranked $row
      }
    }
  }
  foreach row $ranked {
    set insertion [expr {[lindex $row 8] eq "" ? "-" : [format %.1f [lindex $row 8]]}]
    puts [format "%-44s %10d %10.1f %10.1f %10.1f %10.1f %10.1f %6d %12s" {*}[lrange $row 0 5] \
      [expr {[lindex $row 3] - $mean(clk)}] [lindex $row 7] $insertion]
  }
  puts "ungated: the gate's mean register arrival less the ungated registers' mean; all: less the mean register"

  # every gated tree, into the table that GATE_TABLE names
  if {[info exists ::env(GATE_TABLE)] && $::env(GATE_TABLE) ne ""} {
    set table [open $::env(GATE_TABLE) w]
    puts $table [join {gate registers min_ps mean_ps max_ps from_mean_ps depth insertion_ps} "\t"]
    foreach row [lsort -real -index 3 $rows] {
      puts $table [join [list [lindex $row 0] [lindex $row 1] {*}[lmap value [lrange $row 2 4] {format %.1f $value}] \
        [format %.1f [expr {[lindex $row 3] - $mean(clk)}]] [lindex $row 7] \
        [expr {[lindex $row 8] eq "" ? "-" : [format %.1f [lindex $row 8]]}]] "\t"]
    }
    close $table
  }
  puts "depth: most buffers and inverters from the gate to a register; insertion: mean register arrival less the\
    gate's own"
  if {$worst ne ""} {
    puts "the worst setup path runs from the tree of [lindex $worst 2] to that of [lindex $worst 3]"
  }

  # copies of one gate, named <gate>.u_icg, <gate>.u_icg_1 and on, each
  # possibly with _port
  set copies {}
  foreach gate $gates {
    set name [get_full_name $gate]
    if {[regexp {^(.+)\.u_icg(_[0-9]+)?(_port)?$} $name -> original]} {
      dict lappend copies $original $name
    }
  }
  set copied [dict filter $copies script {original names} {expr {[llength $names] > 1}}]
  puts ""
  if {[dict size $copied] == 0} {
    puts "no gate of clk has copies"
  } else {
    puts [format "%-44s %10s %10s %10s %10s %10s" "gate with copies" copies registers "min ps" "max ps" "spread ps"]
    dict for {original names} $copied {
      set copy_registers 0
      set means {}
      foreach row $rows {
        if {[lindex $row 0] in $names} {
          incr copy_registers [lindex $row 1]
          lappend means [lindex $row 3]
        }
      }
      if {[llength $means] == 0} {
        puts [format "%-44s %10d %10d %10s %10s %10s" $original [llength $names] 0 - - -]
        continue
      }
      set first_mean [tcl::mathfunc::min {*}$means]
      set last_mean [tcl::mathfunc::max {*}$means]
      puts [format "%-44s %10d %10d %10.1f %10.1f %10.1f" $original [llength $names] $copy_registers $first_mean $last_mean \
        [expr {$last_mean - $first_mean}]]
    }
    puts "min, max: the earliest and latest of the copies' mean register arrivals"
  }

  # A gate on the port branch is fed from the branch's root buffer at the clk
  # pin. A copy of a gate that clocks port registers alone is moved there whole
  # and keeps its name.
  proc on_port_branch {gate} {
    set pin [get_pins $gate/CLK]
    for {set level 0} {$level < 64} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        return 0
      }
      set cell [$driver instance]
      if {[regexp {^port_clk(buf|delay)} [get_full_name $cell]]} {
        return 1
      }
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        return 0
      }
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
  }

  # branches of the clock plan: the port registers and their gates lead by
  # plan, the capture gates behind a skew buffer lag by plan, and the other
  # gated trees and the core's ungated registers are held to the mean of the
  # core's gated registers. A port register's gate is a copy named *_port, or
  # the original gate where it clocks port registers alone
  set port_patterns {u_capture.in_* u_capture.cap_* u_dlbus.*}
  set core {}
  set lagging {}
  foreach row $rows {
    set name [lindex $row 0]
    set core_registers 0
    foreach register [dict get $gate_registers $name] {
      set matched 0
      foreach pattern $port_patterns {
        if {[string match $pattern $register]} {
          set matched 1
        }
      }
      if {!$matched} {
        incr core_registers
      }
    }
    if {[string match *_port $name] || $core_registers == 0 || [on_port_branch $name]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction == output"]
    if {$driver ne "" && [string match clock_skew* [get_full_name [$driver instance]]]} {
      lappend lagging $row
    } else {
      lappend core $row
    }
  }
  set core_total 0.0
  set core_count 0
  foreach row $core {
    set core_total [expr {$core_total + [lindex $row 3] * [lindex $row 1]}]
    incr core_count [lindex $row 1]
  }
  set free_total 0.0
  set free_count 0
  dict for {cell sides} $found(clk) {
    if {[dict exists $gated $cell] || ![dict exists $sides early] || ![dict exists $sides late]
        || [string match fakeram* [dict get $sides master]]} {
      continue
    }
    set port 0
    foreach pattern $port_patterns {
      if {[string match $pattern $cell]} {
        set port 1
      }
    }
    if {!$port} {
      set free_total [expr {$free_total + [midway $sides]}]
      incr free_count
    }
  }
  if {$core_count == 0 || $free_count == 0} {
    lappend faults "the clock plan's core branches have no timed register"
  } else {
    set core_mean [expr {$core_total / $core_count}]
    set free_mean [expr {$free_total / $free_count}]
    set core_sorted [lsort -real -index 3 $core]
    set low [expr {[lindex $core_sorted 0 3] - $core_mean}]
    set high [expr {[lindex $core_sorted end 3] - $core_mean}]
    puts ""
    puts [format "clock plan: %d core gated trees, %d registers at mean %.1f ps, trees %+.1f to %+.1f ps" \
      [llength $core] $core_count $core_mean $low $high]
    puts [format "            %d ungated core registers at %+.1f ps, %d lagging capture gates at %s ps" $free_count \
      [expr {$free_mean - $core_mean}] [llength $lagging] \
      [join [lmap row $lagging {format %+.1f [expr {[lindex $row 3] - $core_mean}]}] " "]]
    if {$plan_tolerance ne ""} {
      foreach row $core_sorted {
        set offset [expr {[lindex $row 3] - $core_mean}]
        if {abs($offset) > $plan_tolerance} {
          puts [format "            %s with %d registers at %+.1f ps" [lindex $row 0] [lindex $row 1] $offset]
        }
      }
      if {max(-$low, $high) > $plan_tolerance} {
        lappend faults [format "a core gated tree stands %.1f ps from the core mean, more than the plan's %s ps" \
          [expr {max(-$low, $high)}] $plan_tolerance]
      }
      if {abs($free_mean - $core_mean) > $plan_tolerance} {
        lappend faults [format "the ungated core registers stand %+.1f ps from the gated mean, more than the plan's %s ps" \
          [expr {$free_mean - $core_mean}] $plan_tolerance]
      }
    }
  }
  if {$widest ne "" && $spread_limit ne "" && [lindex $widest 1] > $spread_limit} {
    lappend faults "the gated trees below [lindex $widest 0] spread [format %.1f [lindex $widest 1]] ps, more than\
      $spread_limit ps"
  }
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
set held {}
if {$least ne ""} {
  lappend held "every SRAM clock at least $least ps ahead of the registers on its inputs"
}
if {$skew_limit ne ""} {
  lappend held "at most $skew_limit ps lost to skew on the worst setup path"
}
if {$ten_limit ne ""} {
  lappend held "at most $ten_limit ps lost on each of the ten worst"
}
if {$spread_limit ne ""} {
  lappend held "gated trees within $spread_limit ps of each other"
}
puts "CLOCK REPORT PASS at $corner[join [lmap item $held {string cat ", " $item}] ""]"
