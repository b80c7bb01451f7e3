source flow/common/views.tcl

set corner $::env(CORNER)
set views $::env(RESULTS_DIR)/views
set constraints $views/constraints_$corner
file mkdir $constraints

# CONSTRAINTS
# The timing model would count the clock pin's driving cell into every arc, so the views
# are written from copies of the SDC files without set_driving_cell.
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
# Each corner is written in a session of its own, because with several corners loaded
# every view gets the slow clock-to-output. The top derates the partition's arcs as those
# of any cell, so the view leaves the partition's own derates out.
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source flow/common/kit_rc.tcl
kit_rc::extract $corner
read_constraints $constraints/[file tail $::env(SDC_FILE)]
unset_timing_derate
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

# LAYOUT VIEW
# The top's antenna repair relies on the gate area, driver diffusion and inner wire that
# the LEF gives each pin, so these figures are checked against the cells that each pin
# reaches in the routed layout.
if {$corner eq "slow"} {
  set lef_file $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  source flow/common/antenna_lef.tcl
}
