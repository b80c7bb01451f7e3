# The router's own options, which OpenROAD's commands lack. The layout scripts under
# flow/ source this file and splice what these procedures return into their OpenROAD
# commands, so that they name no option of the router themselves (README.rst, section
# Variables).
namespace eval router {}

# initialize_floorplan: a core of exactly this many rows of this many sites, with the
# margins of -core_space.
proc router::core_rows {rows sites} {
  return [list -rows $rows -sites $sites]
}

# repair_design: the nets of ports held by set_case_analysis are buffered too.
proc router::held_ports {} {
  return [list -case_ports]
}

# clock_tree_synthesis: the bound on the tree's skew, without which the tree builder
# spends skew on data paths.
proc router::skew_bound {skew} {
  return [list -max_skew $skew]
}

# repair_timing -setup, from this call on: where the worst end stays missed, the repair
# goes on to close every end within reach.
proc router::close_every_end {} {
  set_opt_config -close_reachable 1
}

# detailed_route: no antenna cure at the end of the route, which the flow repairs itself.
proc router::no_antenna_cure {} {
  return [list -skip_antennas]
}

# The signal wire capacitance per unit length that the estimates hold at the current
# corner, in farads per metre.
proc router::wire_capacitance {} {
  return [rsz::wire_signal_capacitance [sta::cmd_corner]]
}

# A new iterator over the shapes of a net's wire (begin, next).
proc router::wire_shapes {} {
  return [odb::dbWireShapeItr]
}
