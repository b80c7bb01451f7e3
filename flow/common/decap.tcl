# DECAP
# Placed before detailed routing, so that the router works around their Metal1.
# The placer takes the widest cell first and stops on a gap that it can't fill
# exactly, so only the fill cells narrower than every decap go in with them.
set decap_db [ord::get_db]
set decap_widths [lmap name $::env(DECAP_CELLS) { [$decap_db findMaster $name] getWidth }]
set decap_narrowest [tcl::mathfunc::min {*}$decap_widths]

# gap cells
set decap_gap_cells [lmap name $::env(FILL_CELLS) {
  if {[[$decap_db findMaster $name] getWidth] >= $decap_narrowest} continue
  set name
}]

filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $decap_gap_cells]
global_connect
check_placement -verbose

# COUNT
set decap_count 0
set decap_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(DECAP_CELLS)} {
    incr decap_count
    set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {$decap_count == 0} {
  error "no decap cell placed from $::env(DECAP_CELLS)"
}
puts [format "Decap cells: %d, %.1f um^2" $decap_count $decap_area]
