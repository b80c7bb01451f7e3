source flow/common/views.tcl
source flow/common/reset_tree.tcl

# One mode at the slow corner on extracted wires, so that the tree reads as sign-off
# would time it.
set ::clock_tree_built 1
read_libraries slow
read_db $::env(ODB_FILE)
# At the top, axil_clk is generated outside on a port of its own, so no path joins it to
# clk, and the timer's warning about it is the only one let through.
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  puts $messages
  error "reading $::env(SDC_FILE) gave warnings"
}
source flow/common/kit_rc.tcl
kit_rc::extract

set report [open $::env(REPORT_FILE) w]
puts $report "Reset trees of $::env(DESIGN_NAME) in [file tail $::env(ODB_FILE)], func mode, slow corner, $::env(SPEED_GRADE) MHz"
close $report
foreach driver $::env(RESET_DRIVERS) {
  with_output_to_variable text { report_reset_tree $driver }
  set report [open $::env(REPORT_FILE) a]
  puts -nonewline $report $text
  close $report
  puts -nonewline $text
}
