source flow/common/views.tcl
source flow/common/scan.tcl
open_stage $::env(RESULTS_DIR)/2_pdn.odb
source flow/common/repair_log.tcl
source tools/router.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
# Timing-driven placement rebuffers through a plain buffer, so the kit buffer that
# roots the reset tree is kept out of its reach.
[[ord::get_db_block] findInst u_reset_buffer] setDoNotTouch 1
global_placement -timing_driven -density $::env(PLACE_DENSITY)
log_new_cells 3_place placement

# SPARE CELLS
# Clusters go in fixed, before the chains are stitched, so that their flops join the
# chains and their resets join the reset tree. The merge and release logic gets the
# closer grid.
source flow/common/spares.tcl
set block [ord::get_db_block]
set reset_net [[[$block findInst u_reset_buffer] findITerm X] getNet]
set clock_net [[$block findBTerm clk] getNet]
set flops [spares::read_flops [list [$clock_net getName]] [list [$reset_net getName]]]
set rows [spares::read_rows]
set obstacles [spares::read_obstacles $::env(MACRO_HALO)]
set core [$block getCoreArea]
set core_box [list [spares::um [$core xMin]] [spares::um [$core yMin]] [spares::um [$core xMax]] [spares::um [$core yMax]]]
set scan_enable [[$block findBTerm scan_en] getNet]
spares::cover spare_c cluster [list $core_box] $::env(SPARE_RADIUS) $rows obstacles $flops $scan_enable \
  [list [spares::cell_box {u_merge.* u_release.*}]] $::env(SPARE_DENSE_RADIUS)
spares::report $::env(REPORTS_DIR)/3_place_spares.txt
log_new_cells 3_place spares

# SCAN CHAINS
# Stitched once the flops have places, then placed again so the new nets count.
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(SCAN_FIRST_STAGE)
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
require_constrained
write_def $::env(RESULTS_DIR)/3_1_global.def
log_new_cells 3_place placement

# RESET TREES
# A planned tree from each reset synchronizer, in place of the chains that repair
# would build. Its buffers are kept from later repair.
source flow/common/reset_tree.tcl
build_reset_tree u_reset_buffer/X reset_tree
log_new_cells 3_place reset_tree

# REPAIR
estimate_parasitics -placement
repair_design {*}[router::held_ports]
log_new_cells 3_place design
detailed_placement
check_placement -verbose

write_stage 3_place
write_verilog $::env(RESULTS_DIR)/3_place.v
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
