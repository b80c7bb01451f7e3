source [file join [file dirname [info script]] speed_grade.sdc]

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Memory BIST runs on the core clock with the BIST ports of both SRAMs selected.
set_case_analysis 1 [get_ports mbist_mode]
# Scan stays off while the BIST controller runs.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The top drives rst_n from its core reset synchronizer.
set reset_from_synchronizer 1

source [file join [file dirname [info script]] evb_beam_io.sdc]
