set period [get_property [get_clocks clk] period]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# The clock pin is driven by the partition's root clock gate at the top.
set_driving_cell -lib_cell sg13g2_slgcp_1 -pin GCLK [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {det_valid* det_data*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n rec_ready cfg_req cfg_we cfg_addr* cfg_wdata* ts_now* transit_* test_mode scan_en scan_in* mbist_mode}]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# DETECTORS
# The top wires these pins straight to its own detector pins, so they keep the budget
# that the pulse processors leave at the die edge.
set_input_delay {*}$outside -max $detector_budget [get_ports {det_valid* det_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {det_valid* det_data*}]
set_output_delay {*}$outside -max $detector_budget [get_ports det_ready*]
set_output_delay {*}$outside -min 0.0 [get_ports det_ready*]

# RECORDS, REGISTERS AND TIME BASE
# The top registers these signals at its merge inputs and in its register slave. At 115 MHz,
# and in shift, each path is split evenly, half the period on each side of the pin. At
# 125 MHz each group keeps the top's share of its worst path in flat timing at the slow
# corner (make boundary-budgets), with 0.5 ns for the spread between top layouts. The
# reset keeps half the period at both grades, which the same report checks at 125 MHz.
set boundary_ports {
  record_ready {input rec_ready}
  records {output {rec_valid rec_data*}}
  register_request {input {cfg_req cfg_we cfg_addr* cfg_wdata*}}
  register_answer {output {cfg_ack cfg_rdata*}}
  time_base {input ts_now*}
  transit {input {transit_offset* transit_load}}
  busy {output busy}
}
set flat_share {
  record_ready 1.35
  records 3.15
  register_request 3.85
  register_answer 4.10
  time_base 4.65
  transit 2.75
  busy 2.80
  reset 4.00
}
dict for {group entry} $boundary_ports {
  lassign $entry direction names
  if {$speed_grade == 125 && $period == $clk_period} {
    set budget [dict get $flat_share $group]
  } else {
    set budget [expr {0.5 * $period}]
  }
  set_${direction}_delay {*}$outside -max $budget [get_ports $names]
  set_${direction}_delay {*}$outside -min 0.0 [get_ports $names]
}
if {$speed_grade == 125 && $period == $clk_period} {
  set reset_budget [dict get $flat_share reset]
} else {
  set reset_budget [expr {0.5 * $period}]
}
set inner_budget [expr {0.5 * $period}]

# TEST
# Scan and BIST pins run to the top's test ports, which keep a fifth of the period. The
# half given here leaves the rest to the top's wire from the inner edge to the west edge.
set test_inputs [get_ports {scan_in* test_mode scan_en mbist_mode}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]
set_input_delay {*}$outside -max $inner_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $inner_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# RESET
# rst_n is the top's core reset from its synchronizer, which changes just after clk
# edges, so outside test it is timed against clk with half the period on each side of
# the pin, recovery and removal included. In shift the top's synchronizer passes the pin
# straight through, so its paths are bounded to one period from the pin instead and need
# no hold. Each mode's SDC says which applies.
if {![info exists reset_from_synchronizer]} {
  error "the mode's SDC does not say whether rst_n comes from the top's synchronizer"
}
if {$reset_from_synchronizer} {
  set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
} else {
  set_input_delay {*}$outside 0.0 [get_ports rst_n]
  set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
