source flow/common/views.tcl
source flow/common/scan.tcl
open_stage $::env(RESULTS_DIR)/2_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# Stitched once the flops have places, then placed again so the new nets count.
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(SCAN_FIRST_STAGE)
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
require_constrained
write_def $::env(RESULTS_DIR)/3_1_global.def

# REPAIR
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

write_stage 3_place
write_verilog $::env(RESULTS_DIR)/3_place.v
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
