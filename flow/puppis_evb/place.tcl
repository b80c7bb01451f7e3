source flow/common/views.tcl
source flow/common/scan.tcl

open_stage $::env(RESULTS_DIR)/2_pdn.odb
source flow/common/repair_log.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# FIRST PLACEMENT
# A quick placement gives the pins on the east and west edges, and the scan
# chains, their order.
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(SCAN_FIRST_STAGE)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
write_def $::env(RESULTS_DIR)/3_1_global.def
log_new_cells 3_place placement

# RESET TREES
# A planned tree from each reset synchronizer, in place of the chains that repair
# would build. Its buffers are kept from later repair.
source flow/common/reset_tree.tcl
build_reset_tree u_core_reset_sync.u_bypass/X reset_tree_core
build_reset_tree u_axil_reset_sync.u_bypass/X reset_tree_axil
log_new_cells 3_place reset_tree

# REPAIR
# Tie cells are spread one to a load before legalization, so that no
# constant net runs across the strip.
estimate_parasitics -placement
repair_design
log_new_cells 3_place design
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
log_new_cells 3_place ties

# Setup repair comes ahead of the tree here, because SRAM read data (5.5 ns
# at the slow corner) runs from both ends of the strip to the BIST and loop
# logic in its centre, and those wires need sized repeaters.
estimate_parasitics -placement
repair_timing -setup
log_new_cells 3_place setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/3_place_grid_$net_name.rpt
}

write_stage 3_place
write_verilog $::env(RESULTS_DIR)/3_place.v
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

# TOP'S OWN PATHS
# Paths into a partition are held to the budget of its timing view. The
# top's own endpoints are its registers, SRAMs and output ports.
set own_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "evb_beam"} {
    lappend own_ends $pin
  }
}
report_checks -path_delay max -to $own_ends -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $::env(REPORTS_DIR)/3_place_top_paths.rpt
set worst_path [lindex [find_timing_paths -path_delay max -to $own_ends -sort_by_slack] 0]
puts [format "Top's own paths: worst setup slack %.3f ns" [get_property $worst_path slack]]
