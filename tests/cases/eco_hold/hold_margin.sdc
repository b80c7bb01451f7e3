# Three body bits of the merge output reach the transit stage with no cell between
# the flops. A hold requirement of 0.35 ns on them makes each fail by about 0.2 ns at
# the fast corner, for the timing ECO to repair with spare delay cells.
set_min_delay 0.35 \
  -from [get_pins {u_merge.u_level3.main_body\[6\]$_DFF_PN0_/CLK u_merge.u_level3.main_body\[23\]$_DFF_PN0_/CLK
                   u_merge.u_level3.main_body\[25\]$_DFF_PN0_/CLK}] \
  -to [get_pins {u_transit.stage_body\[6\]$_DFF_PN0_/D u_transit.stage_body\[23\]$_DFF_PN0_/D
                 u_transit.stage_body\[25\]$_DFF_PN0_/D}]
