source flow/common/views.tcl
source flow/common/scan.tcl
source tools/router.tcl

read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
require_constrained

# SCAN FLOPS
swap_scan_flops scan_en

# OUTLINE
# The outline is fixed at RTL freeze. The routed cells of the frozen RTL take 56% of
# the core less the SRAMs in it, as the plan derives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 0.001 || abs($sites * $site_width - $core_width) > 0.001} {
  error "core $core_width x $core_height um is not a whole number of sites and rows"
}
set margin_x 4.80
set margin_y 7.56
initialize_floorplan -site CoreSite {*}[router::core_rows $rows $sites] -core_space [list $margin_y $margin_y $margin_x $margin_x]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width [expr {double([$die dy]) / $dbu}] $core_width $core_height]
puts [format "Cells %.0f um2 with scan flops (%.1f%% of the core less the SRAMs), SRAMs %.0f um2" \
  $cell_area [expr {100.0 * $cell_area / $free_area}] $macro_area]

# TRACKS
# Metal1 to Metal5 on the cells' own grid (0.48 um across, 0.42 um along the rows), as the
# platform's pitches miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMS
# Both FIFO banks stand at the west end, one above the other, with their pin edges facing
# a shared channel that holds the FIFO logic. The south bank is flipped so that its pins,
# on the macro's bottom edge, face north.
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set srams [lsort [lmap cell [get_cells -filter "ref_name == [$sram_master getName]"] { get_full_name $cell }]]
set channel $::env(SRAM_CHANNEL)
set halo $::env(MACRO_HALO)
set south_y $core_y
set north_y [expr {$south_y + $sram_height + $channel}]
place_macro -macro_name [lindex $srams 0] -location [list $core_x $south_y] -orientation MX
place_macro -macro_name [lindex $srams 1] -location [list $core_x $north_y] -orientation R0
foreach sram $srams {
  [$block findInst $sram] setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Stop on a macro outside the core, off the manufacturing grid or over another one.
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PINS
# Detector pins on the outer (north) edge. The record port sits at the east end of the
# inner (south) edge, and the other pins between it and the SRAMs.
set east_end [expr {$die_width - 20}]
set record_start [expr {$die_width - 170}]
set control_start [expr {$core_x + $sram_width + 2 * $halo}]
set_io_pin_constraint -pin_names [get_ports {det_valid* det_ready* det_data*}] -region top:*
set_io_pin_constraint -pin_names [get_ports rec_*] -region bottom:$record_start-$east_end
set_io_pin_constraint -pin_names [get_ports {clk rst_n cfg_* ts_now* transit_* busy test_mode scan_en scan_in* scan_out* mbist_*}] \
  -region bottom:$control_start-$record_start
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_stage 1_floorplan
report_design_area
