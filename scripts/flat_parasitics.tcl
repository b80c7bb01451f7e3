read_db $::env(ODB_FILE)

set source $::env(PARASITICS)
if {$source eq "extracted"} {
  source flow/common/kit_rc.tcl
  set stem [kit_rc::write_corners typ [file dirname $::env(SPEF_FILE)]/kit_rc_[file rootname [file tail $::env(SPEF_FILE)]]]
  file copy -force ${stem}_typ.spef $::env(SPEF_FILE)
} elseif {$source eq "estimated"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  source flow/common/kit_rc.tcl
  kit_rc::set_estimates
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
} else {
  error "PARASITICS must be extracted or estimated, not $source"
}
