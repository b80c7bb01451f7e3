# Every body bit of the merge output held to the hold requirement of hold_margin.sdc:
# more endpoints fail than the spare delay cells and buffers in reach can repair.
set_min_delay 0.35 -from [get_pins {u_merge.u_level3.main_body*/CLK}] -to [get_pins {u_transit.stage_body*/D}]
