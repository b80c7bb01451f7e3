create_clock -name clk -period 8.70 [get_ports clk]
set_no_such_constraint clk
