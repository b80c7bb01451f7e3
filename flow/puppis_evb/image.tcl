read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply nets are left out, so that the cells of the middle strip show.
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
