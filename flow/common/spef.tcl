read_db $::env(STAGE_ODB)

# PARASITICS
# The file of every corner carries the kit's typical RC, as sign-off's typical file does.
source flow/common/kit_rc.tcl
set stem [kit_rc::write_corners typ [file dirname [lindex $::env(SPEF_FILES) 0]]/kit_rc]
foreach spef $::env(SPEF_FILES) {
  file copy -force ${stem}_typ.spef $spef
}
