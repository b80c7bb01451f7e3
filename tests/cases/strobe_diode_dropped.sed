/^  PIN s_axil_wstrb\[2\]$/,/^  END s_axil_wstrb\[2\]$/{/ANTENNADIFFAREA/d}
