source scripts/handoff/port_arcs.tcl

set cell $::env(DESIGN_NAME)
set view $::env(VIEW_FILE)
set bar $::env(BAR_NS)
set report [open $::env(REPORT_FILE) w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc finish {faults} {
  if {[llength $faults] == 0} {
    say "PASS"
  } else {
    say "FAIL: [llength $faults] faults"
    foreach fault $faults {
      say "  $fault"
    }
  }
  close $::report
  exit [expr {[llength $faults] > 0}]
}

say "Timing view $view read back in $::env(VIEW_READER), against the layout, mode $::env(VIEW_MODE), corner $::env(CORNER)"
say "layout: $::env(LAYOUT_SOURCE)"
say "bar: [format %.0f [expr {$bar * 1000}]] ps on every arc"
say ""

# VIEW
# The view is read as the top reads it, with the level's own LEF, and stands in a wrapper
# whose ports carry the same names.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
if {[catch {read_liberty $view} message]} {
  finish [list "the timer cannot read $view: $message"]
}
set pins [get_lib_pins -quiet */$cell/*]
if {[llength $pins] == 0} {
  finish [list "$view has no cell $cell with pins"]
}

# Some timers list a bus as well as its bits, so the bits decide.
set buses [dict create]
foreach pin $pins {
  set name [get_name $pin]
  set direction($name) [get_property $pin direction]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    set direction($base) $direction($name)
  }
}
set scalars {}
foreach pin $pins {
  set name [get_name $pin]
  if {![regexp {\[[0-9]+\]$} $name] && ![dict exists $buses $name]} {
    lappend scalars $name
  }
}

set names [concat $scalars [dict keys $buses]]
set wrapper_file [file rootname $::env(REPORT_FILE)]_wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module view_wrapper ([join $names {, }]);"
foreach name $scalars {
  puts $wrapper "  $direction($name) $name;"
}
dict for {base indices} $buses {
  set indices [lsort -integer $indices]
  puts $wrapper "  $direction($base) \[[lindex $indices end]:[lindex $indices 0]\] $base;"
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $wrapper "  $cell u_view ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design view_wrapper

# CLOCKS AND PORTS
# The clocks are propagated, as at the top behind its tree. With ideal clocks the timer
# takes the view's own clock tree delay out of its arcs.
set clocks {}
foreach {port clock} [concat [arc_list INPUT_ARCS] [arc_list OUTPUT_ARCS]] {
  if {[lsearch -exact $clocks $clock] < 0} {
    lappend clocks $clock
    create_clock -name $clock -period 10 [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
  }
}
foreach {port clock} [arc_list INPUT_ARCS] {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
foreach {port clock} [arc_list OUTPUT_ARCS] {
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
  set_load $::env(OUTPUT_LOAD) [get_ports $port]
}

set rows {}
foreach slew $::env(SLEWS) {
  set_input_slews $slew
  set_input_transition $slew [get_ports $clocks]
  set rows [concat $rows [measure_arcs $slew]]
}

# COMPARISON
set layout [dict create]
set channel [open $::env(ARCS_FILE)]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] port clock arc edge slew value
  dict set layout "$port $clock $arc $edge $slew" $value
}
close $channel

say [format "%-16s %-9s %-6s %-5s %6s %10s %10s %10s" port clock arc edge "slew" "layout ns" "view ns" "diff ps"]
set faults {}
set largest 0
foreach row $rows {
  lassign $row port clock arc edge slew value
  set key "$port $clock $arc $edge $slew"
  set reference [expr {[dict exists $layout $key] ? [dict get $layout $key] : "missing"}]
  if {$reference eq "missing" || $value eq "missing"} {
    say [format "%-16s %-9s %-6s %-5s %6s %10s %10s %10s" $port $clock $arc $edge $slew $reference $value "-"]
    lappend faults "$port $arc $edge at slew $slew: the arc is missing in the [expr {$value eq "missing" ? "view" : "layout"}]"
    continue
  }
  set difference [expr {$value - $reference}]
  say [format "%-16s %-9s %-6s %-5s %6s %10.4f %10.4f %10.1f" $port $clock $arc $edge $slew $reference $value \
    [expr {$difference * 1000}]]
  set largest [expr {max($largest, abs($difference))}]
  if {abs($difference) > $bar} {
    lappend faults [format "%s %s %s at slew %s: the view is %.1f ps off the layout" $port $arc $edge $slew \
      [expr {$difference * 1000}]]
  }
}
say ""
say [format "largest difference %.1f ps over %d arcs" [expr {$largest * 1000}] [llength $rows]]
finish $faults
