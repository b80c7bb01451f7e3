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

lassign [read_arcs $::env(ARCS_FILE)] sources layout_inputs layout_outputs layout
say "Timing view $view read back in $::env(VIEW_READER), against the layout, mode $::env(VIEW_MODE), corner $::env(CORNER)"
say "layout: [dict get $sources layout] with [dict get $sources spef]"
say "constraints: [dict get $sources sdc]"
if {[dict get $sources slews] ne $::env(SLEWS) || [dict get $sources load] != $::env(OUTPUT_LOAD)} {
  finish [list "the layout was measured at slews [dict get $sources slews] and load [dict get $sources load],\
    the view at slews $::env(SLEWS) and load $::env(OUTPUT_LOAD)"]
}

# VIEW
# The view is read as the top reads it, with the level's own LEF, and stands in a wrapper
# whose ports carry the same names.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
if {[catch {read_liberty $view} message]} {
  finish [list "the timer cannot read $view: $message"]
}
if {[catch {view_transitions $view} transitions]} {
  finish [list $transitions]
}
# Views of one layout and corner from other parasitics differ in the last digits of their
# largest index, and a side input's edge one picosecond slower moves an arc by about 0.1 ps.
lassign $transitions low high
lassign [dict get $sources transitions] layout_low layout_high
if {![string is double -strict $layout_low] || ![string is double -strict $layout_high] ||
    abs($layout_low - $low) > 0.001 || abs($layout_high - $high) > 0.001} {
  finish [list "the layout was measured with the other inputs at [dict get $sources transitions] ns,\
    but the tables of $view span $low to $high ns"]
}
set ps [format %.0f [expr {$bar * 1000}]]
say "bar: $ps ps"
say "layout ns: the layout timed as the view was written, with the measured port and the clocks at the row's\
  slew and every other input at $high ns in late paths and $low ns in early paths. The view must be within\
  $ps ps of it either way."
say "ideal ns: the layout with the measured port and the clocks at the row's slew and every other input at 0 ns.\
  A setup or late arc of the view must not be more than $ps ps below it, a hold or early arc not more than\
  $ps ps above it."
say ""
set pins [get_lib_pins -quiet */$cell/*]
set lib_cells [get_lib_cells -quiet */$cell]
if {[llength $pins] == 0 || [llength $lib_cells] != 1} {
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

# ARCS THAT THE VIEW HOLDS
# The tree's own arcs and the clock pin's width and period are left to the top. Any other
# kind of arc fails, since the check cannot compare it.
set faults {}
set held [dict create]
set listed [dict create]
set view_inputs {}
set view_outputs {}
foreach arc_set [[lindex $lib_cells 0] timing_arc_sets] {
  set role [$arc_set role]
  if {$role in {width period {min clock tree path} {max clock tree path}}} {
    continue
  }
  set from [$arc_set from]
  set to [$arc_set to]
  if {$from eq "NULL" || $to eq "NULL"} {
    lappend faults "$view holds a $role arc without two pins, which the check does not measure"
    continue
  }
  set clock [$from name]
  set port [$to name]
  switch -- $role {
    setup - hold {
      set kinds [list $role]
      set list view_inputs
    }
    {Reg Clk to Q} {
      set kinds {late early}
      set list view_outputs
    }
    default {
      lappend faults "$port: the view holds a $role arc from $clock, which the check does not measure"
      continue
    }
  }
  foreach arc [$arc_set timing_arcs] {
    set suffix [expr {[$arc from_edge_name] eq "fall" ? "_falling" : ""}]
    foreach kind $kinds {
      dict set held [list $port $clock $kind$suffix [$arc to_edge_name]] 1
    }
  }
  if {![dict exists $listed $list $port $clock]} {
    dict set listed $list $port $clock 1
    lappend $list [list $port $clock]
  }
}

# Layout's ports first, then the view's own
set inputs $layout_inputs
set outputs $layout_outputs
foreach {list view_list} {inputs view_inputs outputs view_outputs} {
  set known [dict create]
  foreach entry [set $list] {
    dict set known $entry 1
  }
  foreach entry [set $view_list] {
    if {![dict exists $known $entry]} {
      lappend $list $entry
    }
  }
}

# CLOCKS AND PORTS
# The clocks are propagated, as at the top behind its tree. With ideal clocks the timer
# takes the view's own clock tree delay out of its arcs. A port or clock pin that the
# view lacks has no arcs there.
set clocks {}
foreach entry [concat $inputs $outputs] {
  set clock [lindex $entry 1]
  if {$clock ni $clocks} {
    lappend clocks $clock
  }
}
set view_clocks {}
foreach clock $clocks {
  if {[llength [get_ports -quiet $clock]] == 1} {
    create_clock -name $clock -period 10 [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
    lappend view_clocks $clock
  } else {
    lappend faults "the view has no clock pin $clock, which the layout times ports against"
  }
}
set measured_inputs {}
set measured_outputs {}
set input_ports [dict create]
set output_ports [dict create]
foreach {list measured ports} {inputs measured_inputs input_ports outputs measured_outputs output_ports} {
  foreach entry [set $list] {
    lassign $entry port clock
    if {$clock in $view_clocks && [llength [get_ports -quiet $port]] == 1} {
      lappend $measured $entry
      dict lappend $ports $clock $port
    }
  }
}
dict for {clock ports} $input_ports {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $ports]
}
dict for {clock ports} $output_ports {
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $ports]
  set_load $::env(OUTPUT_LOAD) [get_ports $ports]
}

# Falling-edge arcs where either side has one
set falling [dict create]
foreach key [concat [dict keys $layout] [dict keys $held]] {
  if {[clock_edge_of [lindex $key 2]] eq "fall"} {
    dict set falling [lindex $key 0] 1
  }
}
set values [dict create]
foreach slew $::env(SLEWS) {
  set_port_slews $measured_inputs $view_clocks $slew
  foreach row [measure_arcs $measured_inputs $measured_outputs $slew $falling] {
    dict set values [lrange $row 0 4] [lindex $row 5]
  }
}

# COMPARISON
# The model writer raises each late delay table until it bounds the finer grid that it
# characterized on, so a late output arc can sit above the layout by the largest error of
# its own interpolation even at the table's index points, where the early arc is exact.
set columns "%-16s %-9s %-13s %-5s %6s %10s %10s %9s %10s %9s"
say [format $columns port clock arc edge slew "view ns" "layout ns" "diff ps" "ideal ns" "diff ps"]
set largest 0
set optimism ""
set compared 0
set neither 0
set ports 0
foreach {list kinds} [list $inputs $input_arcs $outputs $output_arcs] {
  foreach entry $list {
    lassign $entry port clock
    incr ports
    foreach slew $::env(SLEWS) {
      foreach kind $kinds {
        set upper [expr {[lindex [split $kind _] 0] in {setup late}}]
        foreach edge $edges {
          set key [list $port $clock $kind $edge $slew]
          lassign [expr {[dict exists $layout $key] ? [dict get $layout $key] : "missing missing"}] reference ideal
          set value [expr {[dict exists $values $key] ? [dict get $values $key] : "missing"}]
          set expected [dict exists $held [list $port $clock $kind $edge]]
          set arc "$port $kind $edge at slew $slew"
          if {$reference eq "missing" && $ideal eq "missing" && $value eq "missing"} {
            if {$expected} {
              lappend faults "$arc: the view holds the arc, but the timer finds no path through it"
            }
            if {[clock_edge_of $kind] eq "rise"} {
              incr neither
            }
            continue
          }
          if {"missing" in [list $reference $ideal $value]} {
            say [format $columns $port $clock $kind $edge $slew $value $reference - $ideal -]
            if {$value eq "missing"} {
              lappend faults "$arc: the arc is missing in the view"
            } else {
              lappend faults "$arc: the arc is missing in the layout"
            }
            continue
          }
          set difference [expr {($value - $reference) * 1000}]
          set from_ideal [expr {($value - $ideal) * 1000}]
          say [format "%-16s %-9s %-13s %-5s %6s %10.4f %10.4f %9.1f %10.4f %9.1f" $port $clock $kind $edge $slew \
            $value $reference $difference $ideal $from_ideal]
          incr compared
          set largest [expr {max($largest, abs($difference))}]
          set below [expr {$upper ? -$from_ideal : $from_ideal}]
          if {$optimism eq "" || $below > $optimism} {
            set optimism $below
          }
          if {abs($difference) > $bar * 1000} {
            lappend faults [format "%s: the view is %.1f ps off the layout under the view's condition" $arc $difference]
          }
          if {$below > $bar * 1000} {
            lappend faults [format "%s: the view is %.1f ps %s the layout with ideal inputs" $arc $below \
              [expr {$upper ? "below" : "above"}]]
          }
        }
      }
    }
  }
}
say ""
say "$ports ports: [llength $layout_inputs] inputs and [llength $layout_outputs] outputs timed in the layout,\
  [expr {$ports - [llength $layout_inputs] - [llength $layout_outputs]}] more timed in the view alone;\
  $neither arcs absent from both"
say [format "largest difference %.1f ps over %d arcs under the view's condition" $largest $compared]
if {$optimism ne ""} {
  say [format "largest optimism %.1f ps against the layout with ideal inputs" $optimism]
}
finish $faults
