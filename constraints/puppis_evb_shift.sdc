source [file join [file dirname [info script]] speed_grade.sdc]

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set core_clock scan_clk
set bus_clock scan_clk

# MODE
# Scan shift: both clock muxes pass scan_clk, the reset synchronizers are bypassed and
# every flop takes its scan input.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The functional clocks are muxed out in shift, so they are held constant here.
set_case_analysis 0 [get_ports {clk axil_clk}]

source [file join [file dirname [info script]] puppis_evb_io.sdc]
