source flow/common/views.tcl
read_libraries slow
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The slow corner's rules, for the hand-off; sign-off extracts each corner itself.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
