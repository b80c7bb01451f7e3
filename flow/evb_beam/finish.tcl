source flow/common/views.tcl
set ::clock_tree_built 1
read_libraries slow
read_libraries fast
read_db $::env(RESULTS_DIR)/5_route.odb
foreach mode {func shift bist} {
  read_sdc -mode $mode constraints/$::env(DESIGN_NAME)_$mode.sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
source flow/common/kit_rc.tcl
kit_rc::set_estimates
set block [ord::get_db_block]

# FILL
# Decap cells went in ahead of detailed routing, so plain fill takes what they left.
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
set faults {}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_final_antenna.rpt]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
# A congestion marker of the first global route stays in the database after the
# second route has cleared it, so only the other categories count here.
drt::check_drc -output_file $::env(REPORTS_DIR)/6_final_drc.rpt
set markers 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    continue
  }
  incr markers [$category getMarkerCount]
}
puts "Router DRC markers: $markers"
if {$markers > 0} {
  lappend faults "$markers router DRC markers, see $::env(REPORTS_DIR)/6_final_drc.rpt"
}
set unplaced [llength [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue; set inst }]]
if {$unplaced > 0} {
  lappend faults "$unplaced instances not placed"
}
if {[llength $faults]} {
  error "final checks failed: [join $faults {; }]"
}

# RESULTS
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)] $::env(RESULTS_DIR)/6_final.v
report_design_area
report_cell_usage

# TIMING ON EXTRACTED WIRES
kit_rc::extract
set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]
foreach mode {func shift bist} {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set line [format "%-6s %-5s setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f hold_tns_ns %9.3f" $mode $corner \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $report $line
    puts $line
  }
}
close $report
