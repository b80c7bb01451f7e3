# OUTPUT DELAY TABLES TIMED ON THE LAYOUT
# Sourced by the view's session after the writer has written $written, with the layout,
# sign-off's SPEF and the view's constraints loaded and the derates unset. The writer keeps
# a few points of each output's load grid and raises the late table above the rest, which
# where the delay bends at small loads stands more than the view check's bar above the
# layout at the chip's load. Here each output's early and late delay tables are timed
# again at every clock transition of the view's tables and at the writer's loads, continued
# down to the pin's own capacitance by the grid's own ratio (scripts/handoff/output_tables.py),
# with the other inputs held as the writer holds them: at the largest transition of its
# tables in late paths and at the smallest in early ones. The result is written to $view_file.
source scripts/handoff/port_arcs.tcl

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set stem [file rootname $written]
if {[catch {exec $python scripts/handoff/output_tables.py grid $written $stem.grid.tsv} message]} {
  error "the output tables' grid could not be read from $written: $message"
}
puts $message

# GRID
# port, clock port, clock transitions and total loads, the first load being the pin's own
set grid {}
set channel [open $stem.grid.tsv]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    error "$stem.grid.tsv has a line that is not understood: $line"
  }
  lassign $fields port clock slews loads
  lappend grid [list $port $clock [split $slews ,] [split $loads ,]]
}
close $channel
if {[llength $grid] == 0} {
  error "$stem.grid.tsv lists no output"
}
set slews [lindex $grid 0 2]
set clock_ports {}
set most 0
foreach entry $grid {
  lassign $entry port clock port_slews loads
  if {$port_slews ne $slews} {
    error "$stem.grid.tsv gives $port other clock transitions than the view's"
  }
  if {[llength [get_ports -quiet $port]] != 1 || [llength [get_clocks -quiet $clock]] != 1 ||
      [llength [get_ports -quiet $clock]] != 1} {
    error "$port or its clock $clock is not a port and clock of the layout"
  }
  if {$clock ni $clock_ports} {
    lappend clock_ports $clock
  }
  set most [expr {max($most, [llength $loads])}]
}

# CONDITIONS
lassign [view_transitions $written] low high
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs [get_full_name $port]
  }
}
if {[llength $data_inputs] > 0} {
  set_input_transition -max $high [get_ports $data_inputs]
  set_input_transition -min $low [get_ports $data_inputs]
}
puts "output tables: [llength $grid] outputs, [llength $slews] clock transitions, up to $most loads;\
  other inputs at $high ns late and $low ns early"

# MEASUREMENT
# Each output's load is the grid's total less the pin's own capacitance, which the view
# counts in the total as the layout's SPEF does. A point without a path stops the view.
set measured [open $stem.measured.tsv w]
puts $measured "# layout $::env(ODB_FILE)\n# spef $spef\n# view $written"
set started [clock seconds]
for {set slew_index 0} {$slew_index < [llength $slews]} {incr slew_index} {
  set_input_transition [lindex $slews $slew_index] [get_ports $clock_ports]
  for {set load_index 0} {$load_index < $most} {incr load_index} {
    set ports {}
    foreach entry $grid {
      lassign $entry port clock - loads
      if {$load_index < [llength $loads]} {
        set_load [expr {[lindex $loads $load_index] - [lindex $loads 0]}] [get_ports $port]
        lappend ports [list $port $clock]
      }
    }
    foreach pair $ports {
      lassign $pair port clock
      foreach kind {late early} {
        foreach edge {rise fall} {
          set value [output_arrival $port $clock $kind $edge rise]
          if {$value eq ""} {
            error "no $kind $edge path from $clock to $port at clock transition [lindex $slews $slew_index]"
          }
          puts $measured [join [list $port $clock $kind $edge $slew_index $load_index [format %.6f [in_ns $value]]] \t]
        }
      }
    }
  }
}
close $measured
puts "output tables measured in [expr {[clock seconds] - $started}] s"

if {[catch {exec $python scripts/handoff/output_tables.py rewrite $written $stem.grid.tsv $stem.measured.tsv \
    $view_file $stem.report.txt} message]} {
  error "the output tables could not be written into $view_file: $message"
}
puts $message
