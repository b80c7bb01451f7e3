# FUNCTIONAL MODE
source constraints/puppis_evb_func.sdc

# LATE PARTITION CLOCK
# The root gate of u_beam1 and every buffer of that partition's clock tree run at twice
# their delay, so the partition's registers are clocked about 1.5 ns late against the
# top registers on its ports.
set late_tree [get_cells {gen_beam_gate[1].u_gate_beam.u_cell u_beam1/clkbuf_*}]
set_timing_derate -clock -cell_delay -early 2.0 $late_tree
set_timing_derate -clock -cell_delay -late 2.0 $late_tree

# CLOCK SLEW
# A slew limit on clock paths, which the check must refuse while no script measures it.
set_max_transition 0.15 -clock_path [all_clocks]
