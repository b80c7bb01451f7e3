file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)

proc read_views {{corner slow}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_libraries $corner
}

proc read_libraries {corner} {
  set name [string toupper $corner]_LIB_FILES
  foreach lib $::env($name) {
    read_liberty $lib
  }
}

# A constraint that names nothing only warns in the timer, so any warning stops the run.
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "reading $sdc gave warnings"
  }
  source flow/common/kit_rc.tcl
  kit_rc::set_estimates
}

proc open_stage {odb {corner slow}} {
  read_libraries $corner
  read_db $odb
  read_constraints $::env(SDC_FILE)
}

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# Stops the run if the constraints leave a pin or port untimed.
proc require_constrained {} {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops > $::env(REPORTS_DIR)/check_setup.rpt
  set text [read [set channel [open $::env(REPORTS_DIR)/check_setup.rpt]]]
  close $channel
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup found unconstrained or unclocked items, see $::env(REPORTS_DIR)/check_setup.rpt"
  }
}
