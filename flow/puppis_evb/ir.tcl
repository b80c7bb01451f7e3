source flow/common/views.tcl

open_stage $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# FULL-LOAD POWER
# Static drop is taken at 1.25 times the full-load power estimate below,
# at the typical supply. The estimate assumes a busy list output: each
# output FIFO bank takes a write or a read in every cycle, the histograms one
# read and one write, and each partition's FIFO a write and a read per
# record at a quarter of the output rate.
set load_scale 1.25
set supply 1.2
set partition_mw 8.9                  ;# 5.0 for cells and 3.9 for the FIFO banks
set fifo_sram_mw 8.65                 ;# 75 pJ an access, one access a cycle
set hist_sram_mw 2.3                  ;# 60 pJ an update, a third of the cycles
set top_cells_mw 6.0                  ;# the plan's 20 mW of cells shared by count, with margin

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getName] {
    evb_beam { set mw $partition_mw }
    RM_IHPSG13_1P_* { set mw $fifo_sram_mw }
    RM_IHPSG13_2P_* { set mw $hist_sram_mw }
    default { set mw [expr {$top_cells_mw * [$master getWidth] * double([$master getHeight]) / $cell_area}] }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_scale * $mw * 1e-3}]
}

# STATIC DROP
# The supply enters only at the TopMetal2 taps along the north and south
# edges.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/ir_$net_name.rpt \
    -voltage_file $::env(REPORTS_DIR)/ir_$net_name.csv
}
