read_db $::env(ECO_DIR)/1_edit.odb
write_def $::env(ECO_DIR)/1_edit.def
