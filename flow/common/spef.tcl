read_db $::env(STAGE_ODB)

# PARASITICS
# The kit has one set of extraction rules, so the file of every corner carries the same RC.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach spef $::env(SPEF_FILES) {
  write_spef $spef
}
