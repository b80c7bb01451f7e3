source flow/common/views.tcl
open_stage $::env(RESULTS_DIR)/1_floorplan.odb

# SUPPLY NETS
# Both SRAM supplies, the periphery (VDD!) and the array (VDDARRAY!), run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the partition's supply pins. They lie symmetric about the vertical
# centre line, with VSS half a pitch from VDD, so the mirrored placements at the top
# present both nets at the same x. The offset (to the first strap's centre) leaves equal
# room at both ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set strap_width 4.0
set strap_pitch 80.0
set strap_count [expr {int(($core_width - $strap_width) / $strap_pitch)}]
set strap_offset [expr {($core_width - $strap_count * $strap_pitch) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins stand upright on Metal4 (VDD! only near the pin edge,
# VDDARRAY! over the array), so Metal5 straps at a short pitch cross all of them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Stop on a supply pin left off its net or a grid that does not hold together.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD -floorplanning -error_file $::env(REPORTS_DIR)/grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(REPORTS_DIR)/grid_vss.rpt

write_stage 2_pdn
