source flow/eco/layout.tcl
source flow/eco/scenes.tcl
eco::read_libraries
read_db $::env(ECO_DIR)/2_route.odb
set block [ord::get_db_block]

# CHECKS
# Antennas and the router's own rule check on the whole layout, as the level's finish
# stage runs them.
set faults {}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}
set antennas [check_antennas -report_file $::env(ECO_DIR)/reports/3_finish_antenna.rpt]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $::env(ECO_DIR)/reports/3_finish_drc.rpt
set markers 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] ne "Global route"} {
    incr markers [$category getMarkerCount]
  }
}
puts "Antenna violations: $antennas"
puts "Router DRC markers: $markers"
if {$markers > 0} {
  lappend faults "$markers router DRC markers, see $::env(ECO_DIR)/reports/3_finish_drc.rpt"
}
set unplaced [llength [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue; set inst }]]
if {$unplaced > 0} {
  lappend faults "$unplaced instances not placed"
}
set channel [open $::env(ECO_DIR)/reports/3_finish_checks.txt w]
puts $channel "antenna_violations $antennas"
puts $channel "router_drc_markers $markers"
puts $channel "unplaced_instances $unplaced"
close $channel
if {[llength $faults]} {
  error "final checks failed: [join $faults {; }]"
}

# RESULTS
# Under the level's own names in the mirror of the build folder. The released databases
# carry the kit's layer RC, which the level's finish stage sets before it writes
# them, and later extractions from a database read it. The changed layout, which comes
# back through DEF without it, gets the same, so its views and wires are made as the
# release's are.
source flow/common/kit_rc.tcl
kit_rc::set_estimates
set stem $::env(RESULTS_DIR)/$::env(ECO_STAGE)
write_db $stem.odb
write_def $stem.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)] $stem.v
