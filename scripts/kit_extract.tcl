foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(KIT_DEF)
set tech [ord::get_db_tech]
dict for {layer ohms} $::env(KIT_CUT_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RULES)
set stem $::env(KIT_STEM)
write_spef $stem.raw

# CORNERS
# Sign-off scales a corner's capacitance by the unit line alone.
set channel [open $stem.raw]
set text [read $channel]
close $channel
dict for {corner scale} $::env(KIT_SCALES) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "$stem.raw has no line *C_UNIT 1 PF to scale"
  }
  set channel [open ${stem}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
