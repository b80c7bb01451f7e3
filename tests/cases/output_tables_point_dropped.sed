/^mbist_fail\tscan_clk\tlate\trise\t0\t0\t/d
