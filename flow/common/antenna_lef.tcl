# Sourced after write_abstract_lef with the routed database loaded and lef_file set, or
# run alone with ODB_FILE and LEF_FILE.
if {![info exists lef_file]} {
  read_db $::env(ODB_FILE)
  set lef_file $::env(LEF_FILE)
}
set block [ord::get_db_block]
set antenna_report [file rootname $lef_file]_antenna.txt

# LEF PINS
# A pin's gate area is given per layer and grows as its layers join more gates, so its
# largest value counts. The same holds for diffusion.
array unset lef_gate
array unset lef_diff
array unset lef_metal
array unset lef_pin
set pin ""
set channel [open $lef_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set pin $name
    set lef_pin($pin) 1
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)\s+LAYER\s+\S+\s*;} $line -> value]} {
    lappend lef_gate($pin) $value
  } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)\s+LAYER\s+\S+\s*;} $line -> value]} {
    lappend lef_diff($pin) $value
  } elseif {$pin ne "" && [regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.]+)\s+LAYER\s+(\S+)\s*;} $line -> value layer]} {
    lappend lef_metal($pin) "$layer $value"
  }
}
close $channel

proc largest {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}$values]
}

# CELLS BEHIND EACH PIN
# Gate area is that of every input the pin's net reaches, diffusion that of its drivers
# and diodes, as the kit's cell LEF gives them.
set faults {}
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set cells {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$mterm hasDefaultAntennaModel]} {
      set gate [expr {$gate + [largest [lmap pair [[$mterm getDefaultAntennaModel] getGateArea] {lindex $pair 0}]]}]
    }
    set diff [expr {$diff + [largest [lmap pair [$mterm getDiffArea] {lindex $pair 0}]]}]
    lappend cells [[$mterm getMaster] getName]
  }

  if {![info exists lef_pin($name)]} {
    lappend faults "$name: no PIN in the LEF"
    continue
  }
  set given_gate [largest [expr {[info exists lef_gate($name)] ? $lef_gate($name) : {}}]]
  set given_diff [largest [expr {[info exists lef_diff($name)] ? $lef_diff($name) : {}}]]
  set metal [expr {[info exists lef_metal($name)] ? $lef_metal($name) : {}}]
  if {abs($gate - $given_gate) > 0.0005} {
    lappend faults [format "%s: gate area %.4f um2 behind the pin, %.4f in the LEF" $name $gate $given_gate]
  }
  if {abs($diff - $given_diff) > 0.0005} {
    lappend faults [format "%s: diffusion %.4f um2 behind the pin, %.4f in the LEF" $name $diff $given_diff]
  }
  if {[$net getWire] ne "NULL" && ![llength $metal]} {
    lappend faults "$name: routed inside, but no metal area in the LEF"
  }
  lappend rows [format "%-16s %-6s %8.4f %8.4f %8.4f %8.4f  %-40s %s" $name [$bterm getIoType] $gate $given_gate \
    $diff $given_diff [join [lmap entry $metal {join $entry :}] " "] [join [lsort $cells] " "]]
}

# REPORT
set channel [open $antenna_report w]
puts $channel "Antenna data of [file tail $lef_file] against the routed [[ord::get_db_block] getName]"
puts $channel [format "%-16s %-6s %8s %8s %8s %8s  %-40s %s" pin dir gate lef_gate diff lef_diff "lef metal um2 by layer" \
  cells]
foreach row [lsort $rows] {
  puts $channel $row
}
puts $channel "[llength $rows] pins, [llength $faults] faults"
foreach fault $faults {
  puts $channel "fault: $fault"
}
close $channel
puts "Antenna data of [llength $rows] pins checked, [llength $faults] faults, see $antenna_report"
if {[llength $faults]} {
  error "the LEF's antenna data disagree with the routed layout:\n  [join [lrange $faults 0 19] "\n  "]"
}
