source flow/common/views.tcl
source scripts/handoff/port_arcs.tcl

set arcs_file $::env(ARCS_FILE)
set stem [file rootname $arcs_file]
file mkdir [file dirname $arcs_file]
file delete -force $arcs_file

# VIEW
# Only its table templates are read, for the transitions that its arcs were made at.
set transitions [view_transitions $::env(VIEW_FILE)]

# SIGN-OFF'S PARASITICS
# The run's own timing scripts tell which of its corners has this role.
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
if {[catch {exec $python scripts/handoff/signoff_spef.py $::env(SIGNOFF_RUN) $::env(CORNER)} spef]} {
  error "no SPEF for corner $::env(CORNER) in $::env(SIGNOFF_RUN): $spef"
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
  error "$spef divides names by '$divider', not by /"
}
puts "layout timed with $spef"

# LAYOUT
# The constraints are the copies that the view was written from.
set ::clock_tree_built 1
read_libraries $::env(CORNER)
read_db $::env(ODB_FILE)

# axil_clk warns that no path joins it to clk: it is generated outside on a port of its own.
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "reading $::env(SDC_FILE) gave warnings"
}
source flow/common/kit_rc.tcl
kit_rc::set_estimates
read_spef $spef
unset_timing_derate

# ANNOTATION
# A loaded net that the SPEF leaves out would be timed as a wire of no length, so it
# stops the session. Drivers whose net has no load (unread inputs, free spares) pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers {}
set summaries 0
set listing ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set listing $kind
    incr summaries
  } elseif {$listing ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend drivers $listing $name
  } elseif {[string trim $line] ne ""} {
    error "the annotation report has a line that is not understood: $line"
  }
}
set loaded {}
set unloaded 0
foreach {kind name} $drivers {
  set pin [get_ports -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "the annotation report names $name, which is neither a port nor a pin"
  }
  set loads 0
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] in {input inout}} {
        incr loads
      }
    }
    foreach other [get_ports -quiet -of_objects $net] {
      if {[get_property $other direction] in {output inout}} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    lappend loaded "$kind: $name ($loads loads)"
  } else {
    incr unloaded
  }
}
set report [open ${stem}_annotation.txt w]
puts $report "SPEF: $spef"
puts $report "[llength $loaded] loaded nets without full parasitics; $unloaded drivers whose net has no load"
foreach entry $loaded {
  puts $report "  $entry"
}
puts $report "\nReport of the timer:\n$annotation"
close $report
if {$summaries != 2} {
  error "the annotation report of $spef could not be read, see ${stem}_annotation.txt"
}
if {[llength $loaded] > 0} {
  error "[llength $loaded] loaded nets without full parasitics in $spef, first [lindex $loaded 0],\
    see ${stem}_annotation.txt"
}
puts "annotation: every loaded net has parasitics from $spef; $unloaded drivers reach no load"

# TIMED PORTS
# The port delays are read back as the timer resolved them, with procs and wildcards
# expanded. Each clock must stand on a port of its own name, as the view's clocks stand
# on its pins.
set clock_port [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [llength [get_ports -quiet [get_full_name [lindex $sources 0]]]] != 1} {
    error "clock [get_name $clock] is not defined on one port of $::env(DESIGN_NAME)"
  }
  set port [get_full_name [lindex $sources 0]]
  if {$port ne [get_name $clock]} {
    error "clock [get_name $clock] stands on port $port, but the view check names each clock by its port"
  }
  dict set clock_port [get_name $clock] $port
}
write_sdc ${stem}_resolved.sdc
set channel [open ${stem}_resolved.sdc]
set resolved [split [read $channel] \n]
close $channel
set timed [dict create input {} output {}]
set unclocked 0
foreach line $resolved {
  if {![regexp {^set_(input|output)_delay\s} $line -> direction]} {
    continue
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> ports]} {
    error "${stem}_resolved.sdc has a port delay whose ports are not understood: $line"
  }
  if {![regexp {\s-clock \[get_clocks \{([^\}\s]+)\}\]} $line -> clock]} {
    if {[regexp {\s-clock\s} $line]} {
      error "${stem}_resolved.sdc has a port delay whose clock is not understood: $line"
    }
    incr unclocked
    continue
  }
  if {![dict exists $clock_port $clock]} {
    error "${stem}_resolved.sdc times ports against $clock, which is not among the clocks"
  }
  foreach port $ports {
    dict set timed $direction $port [dict get $clock_port $clock] 1
  }
}
set clocks [lsort -unique [dict values $clock_port]]
set inputs {}
set outputs {}
foreach direction {input output} {
  foreach port [lsort -dictionary [dict keys [dict get $timed $direction]]] {
    if {$port in $clocks} {
      continue
    }
    if {[get_property [get_ports $port] direction] ne $direction} {
      error "$port has an $direction delay, but is no $direction"
    }
    foreach clock [lsort [dict keys [dict get $timed $direction $port]]] {
      lappend ${direction}s [list $port $clock]
    }
  }
}
if {[llength $inputs] + [llength $outputs] == 0} {
  error "$::env(SDC_FILE) times no port against a clock"
}
puts "timed ports: [llength $inputs] inputs and [llength $outputs] outputs against clocks $clocks;\
  $unclocked port delays without a clock"

# CONDITIONS
# Each input arrives at 0 against its clock, and each output drives the load that the
# view is looked up at.
foreach entry $inputs {
  lassign $entry port clock
  dict lappend by_clock $clock $port
}
if {[info exists by_clock]} {
  dict for {clock ports} $by_clock {
    unset_input_delay -clock [get_clocks $clock] [get_ports $ports]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $ports]
  }
}
if {[llength $outputs] > 0} {
  set_load $::env(OUTPUT_LOAD) [get_ports [port_names $outputs]]
}

# FALLING EDGES
# Inputs that reach an end captured by a falling edge, and outputs launched by one
set input_names [dict create]
foreach port [port_names $inputs] {
  dict set input_names $port 1
}
set falling [dict create]
foreach clock $clocks {
  foreach end [find_timing_paths -fall_to [get_clocks $clock] -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    foreach start [get_fanin -to [[$end path] pin] -startpoints_only -flat] {
      if {[dict exists $input_names [get_full_name $start]]} {
        dict set falling [get_full_name $start] 1
      }
    }
  }
  foreach end [find_timing_paths -fall_from [get_clocks $clock] -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
      dict set falling [get_full_name [[$end path] pin]] 1
    }
  }
}
puts "ports with paths of a falling clock edge: [lsort -dictionary [dict keys $falling]]"

# CONDITIONS OF THE VIEW
# The model writer characterizes each arc with every other input at the largest
# transition of its tables in late paths and at the smallest in early paths, so a setup
# or late arc of the view also holds the slower edges of the side inputs. The layout is
# timed that way, and once more with every other input ideal.
lassign $transitions low high
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend data_inputs [get_full_name $port]
  }
}
puts "other inputs at $high ns in late paths and $low ns in early paths, from $::env(VIEW_FILE);\
  [llength $data_inputs] data inputs"

proc set_other_inputs {ports condition} {
  if {[llength $ports] == 0} {
    return
  }
  if {$condition eq "view"} {
    set_input_transition -max [lindex $::transitions 1] [get_ports $ports]
    set_input_transition -min [lindex $::transitions 0] [get_ports $ports]
  } else {
    set_input_transition 0 [get_ports $ports]
  }
}

# ARCS
# The other inputs are set once for each slew and condition, and only the measured port
# moves to the slew and back, so each arc costs an incremental update.
set values [dict create]
set keys {}
set started [clock seconds]
foreach slew $::env(SLEWS) {
  foreach condition {view ideal} {
    set_other_inputs $data_inputs $condition
    set_input_transition $slew [get_ports $clocks]
    set moves [expr {$condition eq "view" || $slew != 0}]
    set rows {}
    foreach entry $inputs {
      set port [lindex $entry 0]
      if {$moves} {
        set_input_transition $slew [get_ports $port]
      }
      lappend rows {*}[entry_rows $entry input $slew $falling]
      if {$moves} {
        set_other_inputs [list $port] $condition
      }
    }
    foreach entry $outputs {
      lappend rows {*}[entry_rows $entry output $slew $falling]
    }
    foreach row $rows {
      set key [lrange $row 0 4]
      if {![dict exists $values $key]} {
        lappend keys $key
      }
      dict set values $key $condition [lindex $row 5]
    }
    puts "slew $slew, $condition condition, measured after [expr {[clock seconds] - $started}] s"
  }
}

set table [open $arcs_file.new w]
puts $table "# layout $::env(ODB_FILE)"
puts $table "# spef $spef"
puts $table "# sdc $::env(SDC_FILE)"
puts $table "# slews $::env(SLEWS)"
puts $table "# load $::env(OUTPUT_LOAD)"
puts $table "# transitions $low $high"
puts $table "# view $::env(VIEW_FILE)"
foreach key $keys {
  set row $key
  foreach condition {view ideal} {
    lappend row [expr {[dict exists $values $key $condition] ? [dict get $values $key $condition] : "missing"}]
  }
  puts $table [join $row \t]
}
close $table
file rename -force $arcs_file.new $arcs_file
puts "[llength $inputs] inputs and [llength $outputs] outputs measured in [expr {[clock seconds] - $started}] s"
