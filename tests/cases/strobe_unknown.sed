# deliberate test bug: the master drives an unknown strobe, which the testbench must stop on
s/^    s_axil_wstrb   = strobe;$/    s_axil_wstrb   = 4'bx1x1;/
