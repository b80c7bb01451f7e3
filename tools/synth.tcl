set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_dir [lindex $argv 2]
set sources {}
set blackboxes {}
set words [lrange $argv 3 end]
while {[llength $words]} {
  set words [lassign $words word]
  if {$word eq "-blackbox"} {
    set words [lassign $words module]
    lappend blackboxes $module
  } else {
    lappend sources $word
  }
}
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
# SRAM views come from the kit itself, because the flow platform's copy gives the read
# data's load limit in farads.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}

# CELLS
# Scan flops are swapped in by the layout flow, and delay cells are left for hold repair.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2}
# Each constant output gets a tie cell of its own, which scan stitching removes from
# scan_out.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the RTL keeps its name and polarity, so the sign-off structure
# check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set read_options [list -top $top]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
link_design

# The clock gates and clock muxes of the RTL stay as instantiated, enabled or not.
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}

read_sdc -read_dir /opt/signoff -read_dir $sdc_dir $sdc_dir/${top}_func.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/timing.txt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# COUNTS
# Standard cells alone, with and without buffers; SRAMs and black boxes apart.
set cells 0
set buffers 0
set flops 0
set area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
  set cell_area [get_property $cell area]
  if {$cell_area eq "" || [get_property $cell is_macro]} {
    incr macros
    if {$cell_area ne ""} {
      set macro_area [expr {$macro_area + $cell_area}]
    }
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
  if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
    incr flops
  }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $cells"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "flops $flops"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "macros $macros"
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary
