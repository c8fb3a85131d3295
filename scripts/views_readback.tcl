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

set faults {}
set corner [setting CORNER]
set top garwolin_bmt

# Warnings on the kit's own files are counted, while any warning on a view of
# the block is a fault.
set kit_warnings {}
proc attempt {what command {view 0}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) (\S+)\]} $line -> level id] || [regexp {^(Warning|Error) (\d+)} $line -> level id]} {
      if {$view} {
        lappend ::faults "$what: $line"
      } else {
        dict incr ::kit_warnings $id
      }
    }
  }
  if {$code} {
    lappend ::faults "$what failed: $message"
    return 0
  }
  return 1
}

# abstracts: kit technology, cells and SRAMs, then the block
foreach lef [require LEFS] {
  attempt "read_lef $lef" [list read_lef $lef]
}
set block_lef [require BLOCK_LEF]
attempt "read_lef $block_lef" [list read_lef $block_lef] 1
set master [[ord::get_db] findMaster $top]
set lef_pins {}
if {$master eq "NULL"} {
  lappend faults "$block_lef has no macro $top"
} else {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
  }
  set units [[ord::get_db] getDbuPerMicron]
  puts [format "lef: %s is a %s macro of %.3f x %.3f um with %d signal pins" $top [$master getType] \
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] [dict size $lef_pins]]
}

# timing libraries of this corner and the block's views of it
foreach library [require LIBERTY] {
  attempt "read_liberty $library" [list read_liberty $library]
}

set view_arcs {}
foreach view [require VIEW_LIBS] {
  if {![attempt "read_liberty $view" [list read_liberty $view] 1]} continue
  set library [lindex [get_libs *] end]
  set name [get_name $library]
  set cell [$library find_liberty_cell $top]
  if {$cell eq "NULL"} {
    lappend faults "$view has no cell $top"
    continue
  }

  # ports
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [$member name] input
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      dict set pins [$port name] input
    }
  }
  $iterator finish
  if {[lsort [dict keys $pins]] ne [lsort [dict keys $lef_pins]]} {
    lappend faults "$view and $block_lef name different pins"
  }

  # arcs by role, and the scan ports' arcs by clock
  set roles {}
  set scan {}
  set total 0
  foreach arc_set [$cell timing_arc_sets] {
    set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
    set to [[$arc_set to] name]
    set role [$arc_set role]
    set arcs [llength [$arc_set timing_arcs]]
    incr total $arcs
    dict incr roles $role $arcs
    if {[regexp {^scan_in\[(\d+)\]$} $to -> chain]} {
      dict lappend scan "scan_in $chain $from" $role
    } elseif {[regexp {^scan_out\[(\d+)\]$} $to -> chain]} {
      dict lappend scan "scan_out $chain $from" $role
    }
  }
  set role_text [join [lmap {role count} $roles {format "%s %d" $role $count}] ", "]
  puts "liberty: $name, cell $top with [dict size $pins] pins and $total arcs ($role_text)"

  # Chain 15 is the ring domain's own chain, shifted by ring_clk. Only the
  # shift views must time the chains.
  set shift [string match *_shift_* $name]
  for {set chain 0} {$shift && $chain < 16} {incr chain} {
    set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
    set in_roles [expr {[dict exists $scan "scan_in $chain $clock"] ? [dict get $scan "scan_in $chain $clock"] : {}}]
    set out_roles [expr {[dict exists $scan "scan_out $chain $clock"] ? [dict get $scan "scan_out $chain $clock"] : {}}]
    foreach role {setup hold} {
      if {$role ni $in_roles} {
        lappend faults "$name has no $role arc from scan_in\[$chain\] to $clock"
      }
    }
    if {"Reg Clk to Q" ni $out_roles} {
      lappend faults "$name has no arc from $clock to scan_out\[$chain\] ([join $out_roles {, }])"
    }
  }
  set tally {}
  dict for {key kinds} $scan {
    lassign $key port chain from
    set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
    if {$shift && $from ne $clock} {
      lappend faults "$name times $port\[$chain\] against $from, not $clock"
    }
    foreach kind $kinds {
      dict incr tally "$port $kind $from"
    }
  }
  puts "liberty: $name, scan arc sets: [join [lmap {key count} $tally {format "%s %d" $key $count}] {, }]"
}

# routed netlist
set netlist [require NETLIST]
attempt "read_verilog $netlist" [list read_verilog $netlist] 1
attempt "link_design $top" [list link_design $top] 1
set instances [get_cells *]
set unlinked {}
foreach instance $instances {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  lappend faults "[llength $unlinked] instances have no timing view, [lrange $unlinked 0 4] among them"
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
if {[lsort [dict keys $ports]] ne [lsort [dict keys $lef_pins]]} {
  lappend faults "$netlist and $block_lef name different ports"
}
puts "netlist: [llength $instances] instances, [llength $unlinked] without a timing view, [dict size $ports] ports"

# parasitics
set spef [require SPEF]
set channel [open $spef]
set nets [regexp -all -line {^\*D_NET } [read $channel]]
close $channel
attempt "read_spef $spef" [list read_spef $spef] 1
with_output_to_variable text { report_parasitic_annotation -report_unannotated }

# A driver whose net has no load has no wire, and so no parasitics.
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  lappend faults "report_parasitic_annotation gave no count of unannotated drivers"
}
set floating 0
set missing {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet [list $name]]

  # the report escapes the brackets of flat names, which get_pins then misses
  if {$pin eq ""} {
    set pin [get_pins -quiet [list [string map {\\ ""} $name]]]
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet [list $name]]
  }
  set net [get_nets -quiet -of_objects $pin]

  # an open pin gives the net NULL rather than no net
  if {$net eq "NULL"} {
    set net ""
  }
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$pin ne "" && $loads <= 0} {
    incr floating
  } else {
    lappend missing $name
  }
}
if {[info exists count] && $floating + [llength $missing] != $count} {
  lappend faults "report_parasitic_annotation listed [expr {$floating + [llength $missing]}] of $count unannotated drivers"
}
if {[llength $missing]} {
  lappend faults "[llength $missing] drivers of loaded nets have no parasitics, [lrange $missing 0 4] among them"
}
puts "spef: [llength $missing] loaded nets without parasitics, $floating unloaded outputs"
puts "spef: $nets nets in $spef"

puts "kit warnings: [join [lmap {id count} $kit_warnings {format "%s %d" $id $count}] {, }]"
puts ""
foreach fault $faults {
  puts "  $fault"
}
if {[llength $faults]} {
  puts "VIEWS READBACK FAIL at $corner ([llength $faults] found)"
  exit 1
}
puts "VIEWS READBACK PASS at $corner"
