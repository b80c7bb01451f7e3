# ECO COMMANDS
# A cone of the functional ECO mapped onto the cells that spares provide, by the
# synthesis tool with every other cell barred and tie cells for constants:
# $(call ECO_MAP_RUN,CONE,NETLIST,LIBERTY,CELLS)
ECO_MAP_RUN = $(SYNTH) tools/eco_map.tcl $(1) $(2) $(3) $(4)

# Detailed routing of the changed nets runs without timing, and leaves antenna violations
# to the stage's spare diodes: the router's own cure inserts new diode cells.
ECO_ROUTE_OPTIONS := -no_timing -skip_antennas
