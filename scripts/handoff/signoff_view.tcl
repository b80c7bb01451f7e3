source flow/common/views.tcl

# TIMING VIEW FROM SIGN-OFF'S PARASITICS
# One Liberty view of one level, mode, corner and speed grade, timed on the SPEF that
# sign-off extracted for this layout and corner, read from the sign-off run and never
# extracted again. One corner a session, because with several corners loaded every view
# gets the slow corner's delays. The inputs are checked in the make rule that calls this:
# the run's layout is this layout and the run is newer than it.
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set spef $::env(SPEF_FILE)
set constraints $views/constraints_${mode}_$corner
file mkdir $constraints

# CONSTRAINTS
# The copies lose set_driving_cell, since the model would count the driver into every
# arc. A shift view's copies also lose the hold of test_mode and scan_en at 1, since a
# held pin gets no arc in the view; the chip's own shift SDC holds them again.
set freed [expr {$mode eq "shift" ? {test_mode scan_en} : {}}]
if {$mode eq "shift"} {
  set sources [list constraints/${design}_shift.sdc constraints/${design}_io.sdc constraints/speed_grade.sdc]
} else {
  set sources [concat [lsort [glob constraints/${design}_*.sdc]] constraints/speed_grade.sdc]
}
foreach sdc $sources {
  set kept {}
  set source_file [open $sdc]
  foreach line [split [read $source_file] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[llength $freed] > 0 &&
        [regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]*)\}?\]\s*$} $line -> ports]} {
      set others {}
      foreach port $ports {
        if {$port ni $freed} {
          lappend others $port
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      if {[llength $others] < [llength $ports]} {
        error "$sdc holds $ports in one line, so $freed cannot be freed alone"
      }
    }
    lappend kept $line
  }
  close $source_file
  set copy [open $constraints/[file tail $sdc] w]
  puts -nonewline $copy [join $kept \n]
  close $copy
}

# LAYOUT AND PARASITICS
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(ODB_FILE)
# The top's axil_clk warns that no path joins it to clk: it is generated outside, on a port
# of its own. Any other warning stops the view.
with_output_to_variable messages { read_sdc $constraints/${design}_$mode.sdc }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "reading $constraints/${design}_$mode.sdc gave warnings"
}
if {![file exists $spef]} {
  error "no SPEF $spef"
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
  error "$spef divides names by '$divider', not by /"
}
read_spef $spef

# Every net that drives a load must carry the SPEF's parasitics: a net left out would be
# timed as a wire of no length.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
# The report names driver pins and input ports; a driver whose net reaches no load (an
# input that the level leaves unread) carries no wire to time and is counted apart.
set drivers {}
set counted 0
set listing ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set listing $kind
    incr counted
  } elseif {$listing ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend drivers $listing $name
  } elseif {[string trim $line] ne ""} {
    set listing ""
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
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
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
set report [open $views/${design}_${mode}_${corner}_annotation.txt w]
puts $report "SPEF: $spef"
puts $report "[llength $loaded] loaded nets without full parasitics; $unloaded drivers whose net has no load"
foreach entry $loaded {
  puts $report "  $entry"
}
puts $report "\nReport of the timer:\n$annotation"
close $report
if {$counted != 2} {
  error "the annotation report of $spef could not be read, see $views/${design}_${mode}_${corner}_annotation.txt"
}
if {[llength $loaded] > 0} {
  error "[llength $loaded] loaded nets without full parasitics in $spef, first [lindex $loaded 0],\
    see $views/${design}_${mode}_${corner}_annotation.txt"
}
puts "annotation: every loaded net has parasitics from $spef; $unloaded drivers reach no load"

# TIMING MODEL
# A top reads each partition by its view of the same mode and corner. The chip derates the
# macro's arcs as those of any cell, so the level's own derates stay out.
unset_timing_derate
set name [expr {$mode eq "func" ? $design : "${design}_shift"}]
set view_file $views/${name}_$corner.lib
# With OUTPUT_TABLES set, the writer's view is kept apart and its output delay tables are
# timed again on the layout (scripts/handoff/output_tables.tcl).
if {[info exists ::env(OUTPUT_TABLES)] && $::env(OUTPUT_TABLES) eq "1"} {
  file mkdir $views/writer
  set written $views/writer/${name}_$corner.lib
} else {
  set written $view_file
}
write_timing_model -library_name ${name}_$corner -cell_name $design $written
if {$written ne $view_file} {
  source scripts/handoff/output_tables.tcl
}
puts "view $view_file from $spef"
