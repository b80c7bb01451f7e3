source [file join [file dirname [info script]] .. flat_timing.tcl]

set groups $::env(PORT_GROUPS)
set out [open $::env(REGISTERS_FILE) w]
puts $out "# mode $mode corner $corner"

# REGISTERS
# Edge-triggered cells only: clock gates and SRAM macros are no sinks of the tree, as in
# the sign-off's own port skew.
set register_clock {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pins] == 1} {
    dict set register_clock [get_full_name $cell] $clock_pins
  }
}

set measured {}
proc insertion {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::measured $name]} {
    return $name
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $early] || ![string is double -strict $late]} {
    set clocks -
    set early -
    set late -
  }
  dict set ::measured $name 1
  puts $::out [join [list register $name [join $clocks ,] $early $late] "\t"]
  return $name
}

# The register behind a start or end point, a die port, or nothing for a clock gate,
# an SRAM or an antenna diode.
proc far_end {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::register_clock $cell]} {
    return [insertion [dict get $::register_clock $cell]]
  }
  return ""
}

# PORT PATHS
foreach partition $partitions {
  set pins {}
  foreach pattern $groups {
    foreach pin [get_pins -quiet $partition/$pattern] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach name [lsort -dictionary [dict keys $pins]] {
    set pin [dict get $pins $name]
    set port [string range $name [string length $partition/] end]
    set launch [lmap start [get_fanin -to $pin -startpoints_only -flat] {far_end $start}]
    set capture [lmap end [get_fanout -from $pin -endpoints_only -flat] {far_end $end}]
    set launch [lsort -unique [lsearch -all -inline -not -exact $launch ""]]
    set capture [lsort -unique [lsearch -all -inline -not -exact $capture ""]]
    set fields [list path $partition [lindex [split $port _] 0] $port [get_property $pin direction]]
    puts $out [join [concat $fields [list [join $launch " "] [join $capture " "]]] "\t"]
  }
}

# MEAN ARRIVAL
# The mean over the top's own registers, from which the top's die port budgets count.
set arrivals {}
dict for {cell clock_pin} $register_clock {
  if {[lsearch -exact $partitions [lindex [split $cell /] 0]] >= 0} {
    continue
  }
  set clocks [get_property $clock_pin clocks]
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  if {[llength $clocks] == 1 && [string is double -strict $early] && [string is double -strict $late]} {
    dict lappend arrivals [get_name [lindex $clocks 0]] [expr {($early + $late) / 2.0}]
  }
}
dict for {clock values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [join [list mean $clock [format %.6f $mean] [llength $values]] "\t"]
}
close $out
puts "[dict size $measured] port registers of [llength $partitions] partitions written to $::env(REGISTERS_FILE)"
