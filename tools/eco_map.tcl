lassign $argv cone netlist liberty
set spare_cells [lrange $argv 3 end]

# CELLS
# Only the cells that the spare clusters hold, with their tie cells for constants.
read_liberty $liberty
set_dont_use *
unset_dont_use $spare_cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none

# CONE
read_rtl -top eco_cone $cone
link_design
synthesize -goal area
report_cell_usage -flat
write_netlist $netlist
