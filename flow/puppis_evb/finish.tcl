source flow/common/views.tcl

# SCENES
# Every mode at the slow and the fast corner, behind the tree.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_3_repair.odb
set ::clock_tree_built 1

foreach sdc $::env(MODE_SDC_FILES) {
  regexp {_([a-z]+)\.sdc$} $sdc -> mode
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

# A command that names no scene takes its mode's first, the slow corner.
suppress_message STA 1556

# axil_clk warns that no path joins it to clk: it is generated outside on a
# port of its own, in phase with clk at the pins.
proc read_modes {} {
  foreach sdc $::env(MODE_SDC_FILES) {
    regexp {_([a-z]+)\.sdc$} $sdc -> mode
    with_output_to_variable messages { read_sdc -mode $mode $sdc }
    puts -nonewline $messages
    regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
    if {[regexp {WARNING|ERROR} $messages]} {
      error "reading $sdc gave warnings"
    }
  }
}
read_modes
source flow/common/kit_rc.tcl
kit_rc::set_estimates
set_mode func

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
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/final_antenna.rpt]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "Router DRC markers: $markers"
if {$markers > 0} {
  lappend faults "$markers router DRC markers, see $::env(REPORTS_DIR)/final_drc.rpt"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  lappend faults "$unplaced instances not placed"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/final_grid_$net_name.rpt} message]} {
    lappend faults "$net_name grid: $message"
  }
}
if {[llength $faults]} {
  error "final checks failed: [join $faults {; }]"
}

# RESULTS
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)] $::env(RESULTS_DIR)/final.v
report_design_area
report_cell_usage

# TIMING ON EXTRACTED WIRES
set parasitics [kit_rc::extract slow $::env(RESULTS_DIR)/parasitics_final]

# The port budgets count from the mean clock arrival, which the SDC measures when it is
# read, so the modes are read again on the extracted wires, as sign-off reads them. The
# SPEF follows again, because the timer keeps the reduced nets that the SDC's arrivals
# built, and a set_load after them would not reach those.
read_modes
kit_rc::read_corners $parasitics
set summary [open $::env(REPORTS_DIR)/final_timing.txt w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set line [format "%-11s setup_slack_ns %7.3f setup_tns_ns %9.3f hold_slack_ns %7.3f hold_tns_ns %9.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts $line
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $::env(REPORTS_DIR)/final_timing_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 >> $::env(REPORTS_DIR)/final_timing_$scene.rpt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_limits.rpt

# Held test inputs get no edge in the timer, while sign-off times every cell's slew
# whatever its value, so their nets are checked again with the hold lifted.
set test_ports [get_ports {scan_en test_mode mbist_mode}]
unset_case_analysis $test_ports
with_output_to_variable held { report_check_types -max_slew -max_capacitance -violators }
set_case_analysis 0 $test_ports
set channel [open $::env(REPORTS_DIR)/final_limits_test_inputs.rpt w]
puts $channel $held
close $channel
if {[regexp {VIOLATED} $held]} {
  error "slew or capacitance over its limit with the test inputs free, see $::env(REPORTS_DIR)/final_limits_test_inputs.rpt"
}
