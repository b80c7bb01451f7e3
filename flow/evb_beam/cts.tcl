source flow/common/views.tcl
open_stage $::env(RESULTS_DIR)/3_place.odb
source flow/common/repair_log.tcl
source tools/router.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PORT BUFFERS
# Every port but the clock meets a buffer alone. buffer_ports leaves out the inputs held
# by case analysis in this mode, so those are buffered one by one.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set bare [lmap iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $bare]} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -buffer_name input_[$bterm getName]
  }
}
log_new_cells 4_cts ports
detailed_placement

# SRAM CLOCK PINS
# Both SRAMs come off the tree before it is built and are hung from a tap near its root
# afterwards, so they are clocked ahead of the flops that drive their inputs.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}[router::skew_bound $::env(CTS_MAX_SKEW)] \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)
log_new_cells 4_cts clock_tree

set clock_net [[$block findBTerm clk] getNet]
foreach iterm $sram_pins {
  $iterm connect $clock_net
}
set tap_pins [lmap iterm $sram_pins { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
set tap [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $tap_pins] \
  -buffer_name sram_clock -net_name sram_clock]
log_new_cells 4_cts sram_clock
set_dont_touch $tap
detailed_placement

# ALL MODES AND CORNERS
# Port budgets now follow the tree, so every mode is read again, each at the slow and
# the fast corner, and repair sees the scan shift paths and the BIST paths as well.
set ::clock_tree_built 1
read_libraries fast
foreach mode {func shift bist} {
  read_sdc -mode $mode constraints/$::env(DESIGN_NAME)_$mode.sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
source flow/common/kit_rc.tcl
kit_rc::set_estimates
estimate_parasitics -placement

# REPAIR
repair_design
log_new_cells 4_cts design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
log_new_cells 4_cts setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
log_new_cells 4_cts hold
detailed_placement
check_placement -verbose

write_stage 4_cts
write_verilog $::env(RESULTS_DIR)/4_cts.v
report_design_area

set report [open $::env(REPORTS_DIR)/4_cts_timing.txt w]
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
