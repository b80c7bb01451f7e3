source [file join [file dirname [info script]] speed_grade.sdc]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
# The chip's clock controller divides axil_clk from clk, so every path between the two
# domains is synchronous and timed, with no synchronizer between them.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axil_clk}]
set core_clock clk
set bus_clock axil_clk

# MODE
# Outside test the clock muxes pass the functional clocks and scan and memory BIST are
# off, so the test pins and the idle scan clock are constant.
set_case_analysis 0 [get_ports {test_mode scan_en mbist_mode scan_clk}]

source [file join [file dirname [info script]] puppis_evb_io.sdc]
