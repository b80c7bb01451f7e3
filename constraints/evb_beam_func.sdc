source [file join [file dirname [info script]] speed_grade.sdc]

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Outside test the top holds scan and memory BIST off, so their pins are constant here.
set_case_analysis 0 [get_ports {test_mode scan_en mbist_mode}]

# The top drives rst_n from its core reset synchronizer.
set reset_from_synchronizer 1

source [file join [file dirname [info script]] evb_beam_io.sdc]
