source flow/common/views.tcl

set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set constraints $views/constraints_$corner
file mkdir $constraints

# CONSTRAINTS
# The copies lose set_driving_cell, as for the functional views, because the model would
# count the driver into every arc. They also lose the hold of test_mode and scan_en at 1,
# because a held pin gets no arc in the view. The chip's own shift SDC holds them again.
set freed {test_mode scan_en}
foreach sdc [list constraints/${design}_shift.sdc constraints/${design}_io.sdc constraints/speed_grade.sdc] {
  set kept {}
  set source_file [open $sdc]
  foreach line [split [read $source_file] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]*)\}?\]\s*$} $line -> ports]} {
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

# TIMING VIEW
# One corner a session, because with several corners loaded every view gets the slow
# corner's delays. A top reads each partition by its shift view of the same corner. The
# chip derates the macro's arcs as those of any cell, so the level's own derates stay out.
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(ODB_FILE)
read_constraints $constraints/${design}_shift.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
unset_timing_derate
write_timing_model -library_name ${design}_shift_$corner -cell_name $design $views/${design}_shift_$corner.lib
