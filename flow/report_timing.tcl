define_corners slow fast
foreach lib $::env(PNR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PNR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the stage
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch -- $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    read_guides $::env(GUIDE_FILE)
    estimate_parasitics -global_routing
  }
  extraction {
    set spef $::env(REPORTS_DIR)/[file rootname [file tail $::env(ODB_FILE)]].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
  default {
    foreach {corner spef} $parasitics {
      read_spef -corner $corner $spef
    }
  }
}
set propagated [expr {[llength [get_clocks -quiet -filter is_propagated]] > 0}]

# summary
puts "parasitics: $parasitics"
puts "clocks: [expr {$propagated ? "propagated" : "ideal"}]"
set block [ord::get_db_block]
set counts [dict create cells 0 hold_buffers 0]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
    dict incr counts cells
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_buffers
  }
}
puts "cells [dict get $counts cells] (macros in, taps, fill and decap left out)"
puts "hold buffers [dict get $counts hold_buffers]"
report_design_area

# worst and total negative slack of each check at each corner
proc slack_summary {delay corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  format "%-6s %-5s worst %8.1f ps  total %10.1f ps  failing endpoints %d" \
    [expr {$delay == "max" ? "setup" : "hold"}] $corner $worst $total $failing
}
foreach corner {slow fast} {
  puts [slack_summary max $corner]
  puts [slack_summary min $corner]
}

proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Insertion delay of each clock at its registers, midway between early and
# late, with macros and clock gates left out.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {$propagated} {
  puts ""
  puts [format "%-9s %-6s %9s %9s %9s %9s %9s" clock corner registers "min ps" "mean ps" "max ps" "skew ps"]
  foreach clock {clk ring_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] in $macros || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      lappend pins $pin
    }
    foreach corner {slow fast} {
      set times {}
      foreach pin $pins {
        set time [arrival $pin $clock $corner]
        if {$time != ""} {
          lappend times $time
        }
      }
      set times [lsort -real $times]
      set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] [lindex $times 0] \
        $mean($clock,$corner) [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }

  puts ""
  puts [format "%-32s %10s %10s %10s %10s" "SRAM clock pin" "slow ps" "lead ps" "fast ps" "lead ps"]
  foreach name $macros {
    set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == clk"]
    set slow [arrival $pin clk slow]
    set fast [arrival $pin clk fast]
    puts [format "%-32s %10.1f %10.1f %10.1f %10.1f" [get_full_name $pin] $slow \
      [expr {$mean(clk,slow) - $slow}] $fast [expr {$mean(clk,fast) - $fast}]]
  }
}

# Setup endpoints at the slow corner within 40 ps (5% of the period) of
# failing, counted by unit, with u_update split into its parts
proc endpoint_unit {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set parts [lmap part [split $name .] {regsub {\[[0-9]+\]$} $part {}}]
  if {[lindex $parts 0] eq "u_update" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}
set units [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 40] {
  set pin [get_property $path endpoint]
  set unit [expr {[get_property $pin is_port] ? "ports" : [endpoint_unit $pin]}]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
puts ""
puts [format "%-24s %9s %9s" "setup endpoints < 40 ps" count "worst ps"]
foreach unit [lsort -command {apply {{a b} {
    upvar units units
    expr {[lindex [dict get $units $b] 0] - [lindex [dict get $units $a] 0]}}}} [dict keys $units]] {
  lassign [dict get $units $unit] count worst
  puts [format "%-24s %9d %9.1f" $unit $count $worst]
}
puts ""

# worst paths
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {input_pin slew capacitance fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 40 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1
