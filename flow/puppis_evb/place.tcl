source flow/common/views.tcl
source flow/common/scan.tcl
source flow/puppis_evb/budgets.tcl

open_stage $::env(RESULTS_DIR)/2_pdn.odb
source flow/common/repair_log.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# FIRST PLACEMENT
# A quick placement gives the pins on the east and west edges.
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

# GLOBAL PLACEMENT
# The timing-driven iterations buffer nets on estimated wires, and kept, those buffers
# made a third of the top's cells and most of its combinational power while the top had
# slack to spare. They are dropped, and the repair after placement buffers what the
# placed wires need.
# The partitions' output paths are bounded by their budgets from here to setup repair, so
# that placement pulls their top logic, the root gates' enables included, towards them.
budgets::bound
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY)
log_new_cells 3_place placement

# SPARE CELLS
# Full clusters cover the middle strip, closer in the coincidence window, the formatter
# and the register block. The edge margins, whose rows hold the detector port buffers,
# get small groups for hold and slew repair on the port paths. Each cluster's clock is
# the root-gated clock of the unit around it, and the clusters over the bus slave
# take axil_clk.
source flow/common/spares.tcl
set block [ord::get_db_block]
set root_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_gate_* $name] && [string match *lgcp* [[$inst getMaster] getName]]} {
    lappend root_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match u_*_clock_mux* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend root_nets [[$iterm getNet] getName]
      }
    }
  }
}
set reset_nets [lmap sync {u_core_reset_sync u_axil_reset_sync} {
  [[[$block findInst $sync.u_bypass] findITerm X] getNet] getName
}]
set flops [spares::read_flops $root_nets $reset_nets]

set rows [spares::read_rows]
set obstacles [spares::read_obstacles 9.6]
set beam_edges {}
set beam_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "evb_beam"} {
    set box [$inst getBBox]
    lappend beam_edges [spares::um [$box yMin]] [spares::um [$box yMax]]
  }
}
set beam_edges [lsort -real $beam_edges]
set core [$block getCoreArea]
set core_left [spares::um [$core xMin]]
set core_right [spares::um [$core xMax]]
set strip_box [list $core_left [lindex $beam_edges 3] $core_right [lindex $beam_edges 4]]
set south_box [list $core_left [spares::um [$core yMin]] $core_right [lindex $beam_edges 0]]
set north_box [list $core_left [lindex $beam_edges end] $core_right [spares::um [$core yMax]]]
set scan_enable [[$block findBTerm scan_en] getNet]
set bus_clock [[[$block findInst u_axil_clock_mux.u_cell] findITerm X] getNet]
set bus_flops [lmap flop $flops { if {[lindex $flop 2] ne [$bus_clock getName]} continue; set flop }]
set bus_x [expr {[tcl::mathop::+ {*}[lmap flop $bus_flops { lindex $flop 0 }]] / [llength $bus_flops]}]
set bus_y [expr {[tcl::mathop::+ {*}[lmap flop $bus_flops { lindex $flop 1 }]] / [llength $bus_flops]}]
spares::cover spare_c cluster [list [list [expr {$bus_x - 10}] [expr {$bus_y - 10}] [expr {$bus_x + 10}] [expr {$bus_y + 10}]]] \
  $::env(SPARE_RADIUS) $rows obstacles $flops $scan_enable {} 0 [$bus_clock getName] [lindex $reset_nets 1]
spares::cover spare_c cluster [list $strip_box] $::env(SPARE_RADIUS) $rows obstacles $flops $scan_enable \
  [lmap unit {u_coinc.* u_format.* u_regs.*} { spares::cell_box [list $unit] }] $::env(SPARE_DENSE_RADIUS)
spares::cover spare_s group [list $south_box] $::env(SPARE_RADIUS) $rows obstacles $flops $scan_enable
spares::cover spare_n group [list $north_box] $::env(SPARE_RADIUS) $rows obstacles $flops $scan_enable
log_new_cells 3_place spares

# SCAN CHAINS
# Stitched once every flop has a place, then placed again so the new nets count.
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(SCAN_FIRST_STAGE)
global_placement -timing_driven -routability_driven -incremental -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY)
write_def $::env(RESULTS_DIR)/3_1_global.def
log_new_cells 3_place placement

# SPARE FLOPS BY CLOCK ROOT
# Flops can move by over 200 um when the chains are placed, so the clusters by clock root
# go in after that, and each of their flops joins the chain of the nearest chain flop.
set flops [spares::read_flops $root_nets $reset_nets]
set obstacles [spares::read_obstacles 9.6]
join_scan_chains [lmap cluster [spares::cover_roots spare_c $::env(SPARE_DENSE_RADIUS) $rows obstacles $flops \
  $scan_enable] { string cat $cluster _flop }]
spares::report $::env(REPORTS_DIR)/3_place_spares.txt
log_new_cells 3_place spares_by_root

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
budgets::release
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
