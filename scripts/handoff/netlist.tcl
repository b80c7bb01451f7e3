read_db $::env(ODB_FILE)

# Fill cells carry no logic and stay out, as in the flow's own netlist.
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(NETLIST_FILE)
