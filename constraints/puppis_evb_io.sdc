set core_period [get_property [get_clocks $core_clock] period]
set bus_period [expr {$bus_clock eq $core_clock ? $core_period : 2 * $core_period}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set detector_ports [get_ports {det_valid* det_data* det_time*}]
set stream_ports [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set control_ports [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $detector_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports m_axis_tready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $control_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk axil_clk scan_clk rst_n axil_rst_n test_mode scan_en scan_in* mbist_mode}]
set_load 0.010 [get_ports {det_ready* s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid scan_out* mbist_done mbist_fail}]
set_load 0.020 $stream_ports

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set bus_outside [at_mean_arrival $bus_clock]

# DETECTORS AND TIME BASE
# The pulse processors abut the die and leave 40% of the period. The time base comes
# from the same acquisition logic and gets the same budget.
set_input_delay {*}$core_outside -max $detector_budget $detector_ports
set_input_delay {*}$core_outside -min 0.0 $detector_ports
set_output_delay {*}$core_outside -max $detector_budget [get_ports det_ready*]
set_output_delay {*}$core_outside -min 0.0 [get_ports det_ready*]

# LIST STREAM
# The DMA sits across the die, and its wire takes the same time at either grade.
set_input_delay {*}$core_outside -max $stream_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max $stream_budget $stream_ports
set_output_delay {*}$core_outside -min 0.0 $stream_ports

# CONTROL
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$bus_outside -max $control_budget $control_ports
set_input_delay {*}$bus_outside -min 0.0 $control_ports
set_output_delay {*}$bus_outside -max $control_budget $control_outputs
set_output_delay {*}$bus_outside -min 0.0 $control_outputs

# TEST
# A fifth of the period outside the pins: scan data and BIST status come from the
# partitions' inner edges, which keep half of it, and cross the die to the west edge.
set test_budget [expr {0.2 * $core_period}]
set test_inputs [get_ports {scan_in* test_mode scan_en mbist_mode}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# RESETS
# Both resets assert asynchronously and release through synchronizers of their own
# clocks, the core one resetting the partitions too, so their paths are bounded to one
# period of that clock from the pin instead of being timed against it, and need no hold.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$bus_outside 0.0 [get_ports axil_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $bus_period -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
