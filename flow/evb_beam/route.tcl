source flow/common/views.tcl
set ::clock_tree_built 1
read_libraries slow
read_libraries fast
read_db $::env(RESULTS_DIR)/4_cts.odb
source flow/common/repair_log.tcl
foreach mode {func shift bist} {
  read_sdc -mode $mode constraints/$::env(DESIGN_NAME)_$mode.sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
source flow/common/kit_rc.tcl
kit_rc::set_estimates
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)

proc report_scenes {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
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
}

# GLOBAL ROUTE
# Lower layers keep most of their room for pin access, which shortens detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes 5_1_grt

# REPAIR ON GLOBAL ROUTES
repair_design
log_new_cells 5_route design
repair_timing -setup -setup_margin 0
log_new_cells 5_route setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
log_new_cells 5_route hold
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/5_2_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes 5_2_grt

# ANTENNAS
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
log_new_cells 5_route antennas
check_placement -verbose
check_antennas
write_db $::env(RESULTS_DIR)/5_1_grt.odb
source flow/common/decap.tcl
log_new_cells 5_route decap

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
log_new_cells 5_route route_antennas
write_stage 5_route

# TIMING ON EXTRACTED WIRES
kit_rc::extract
report_scenes 5_route
