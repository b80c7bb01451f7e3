source [file join [file dirname [info script]] speed_grade.sdc]

# CLOCK
# In shift the top's clock mux hands scan_clk to the partition's only clock pin.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# The top's core reset synchronizer is bypassed, so rst_n is the pin itself.
set reset_from_synchronizer 0

source [file join [file dirname [info script]] evb_beam_io.sdc]
