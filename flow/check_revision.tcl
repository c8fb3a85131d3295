read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set faults 0

proc fault {message} {
  puts "FAULT $message"
  incr ::faults
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# Each revision bit has a tie-high and a tie-low cell. The one that gives the
# bit drives the revision net, and the other stays in place with no load.
set bits 8
set value 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set driven {}
  foreach {cell kind pin} {u_high TIEHI H u_low TIELO L} {
    set name "u_regs.u_revision.g_bit\\\[$bit\\\].$cell"
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst == "NULL"} {
      fault "bit $bit: no $cell"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match ${kind}* $master]} {
      fault "bit $bit: $cell is $master, not a $kind cell"
    }
    if {![$inst isDoNotTouch]} {
      fault "bit $bit: $cell is not dont_touch"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [loads_of $net] == 0} {
      continue
    }
    lappend driven $cell
    set expected "u_regs.u_revision.revision\\\[$bit\\\]"
    if {[$net getName] ni [list $expected [string map {\\ ""} $expected]]} {
      fault "bit $bit: $cell drives [$net getName], not the revision net"
    }
    puts [format "bit %d %-6s %-20s %-36s %d loads" $bit $cell $master [string map {\\ ""} [$net getName]] \
      [loads_of $net]]
  }
  if {[llength $driven] != 1} {
    fault "bit $bit: [llength $driven] of its tie cells drive a load, not one"
  } elseif {$driven == "u_high"} {
    set value [expr {$value | (1 << $bit)}]
  }
}

# the value that the ties give, against the revision of the RTL built here
set expected [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : ""}]
if {![string is xdigit -strict $expected]} {
  fault "no revision to compare with (REVISION '$expected')"
} elseif {$value != "0x$expected"} {
  fault [format "the ties give revision 0x%02X, not 0x%02X" $value "0x$expected"]
}

puts [format "REVISION TIES %s: %s, revision 0x%02X, %d faults" [expr {$faults ? "FAIL" : "PASS"}] \
  $::env(ODB_FILE) $value $faults]
if {$faults} {
  exit 1
}
