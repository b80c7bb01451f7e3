source flow/common/views.tcl

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set constraints $views/constraints_$corner
file mkdir $constraints

# CONSTRAINTS
# The timing model would count each port's driving cell into its arcs, so the views are
# written from copies of the SDC files without set_driving_cell.
foreach sdc [concat [glob constraints/$::env(DESIGN_NAME)_*.sdc] constraints/speed_grade.sdc] {
  set source_file [open $sdc]
  set copy [open $constraints/[file tail $sdc] w]
  foreach line [split [read $source_file] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $copy $line
    }
  }
  close $source_file
  close $copy
}

# TIMING VIEW
# One corner a session, because with several corners loaded every view gets the slow
# clock-to-output. The partitions come in by their own view of the same corner. The chip
# derates the macro's arcs as those of any cell, so the top's own derates stay out.
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(RESULTS_DIR)/final.odb

# axil_clk warns that no path joins it to clk: it is generated outside on a port of its own.
with_output_to_variable messages { read_sdc $constraints/[file tail $::env(SDC_FILE)] }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "reading the constraints gave warnings"
}
source flow/common/kit_rc.tcl
kit_rc::set_estimates $corner
kit_rc::extract $corner
unset_timing_derate
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

# LAYOUT VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
