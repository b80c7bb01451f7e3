read_db $::env(ODB_FILE)

set source $::env(PARASITICS)
if {$source eq "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
} elseif {$source eq "estimated"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
} else {
  error "PARASITICS must be extracted or estimated, not $source"
}
