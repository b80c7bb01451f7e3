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
# Memory BIST runs on the functional clocks with the BIST ports of every SRAM selected.
set_case_analysis 1 [get_ports mbist_mode]
# Scan stays off while the BIST controllers run, so the scan clock is idle.
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]

source [file join [file dirname [info script]] puppis_evb_io.sdc]
