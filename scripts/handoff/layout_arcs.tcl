source flow/common/views.tcl
source scripts/handoff/port_arcs.tcl

# LAYOUT
# The final database at one corner, with its extracted wires and the constraints that the
# timing view was written from.
set ::clock_tree_built 1
read_libraries $::env(CORNER)
read_db $::env(ODB_FILE)

# axil_clk warns that no path joins it to clk: it is generated outside on a port of its own.
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "reading $::env(SDC_FILE) gave warnings"
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)
unset_timing_derate

# PORTS
# Each measured input arrives at 0 against its clock, and each measured output drives the
# load that the view is looked up at.
foreach {port clock} [arc_list INPUT_ARCS] {
  unset_input_delay -clock [get_clocks $clock] [get_ports $port]
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
foreach {port clock} [arc_list OUTPUT_ARCS] {
  set_load $::env(OUTPUT_LOAD) [get_ports $port]
}
set clock_ports {}
foreach {port clock} [concat [arc_list INPUT_ARCS] [arc_list OUTPUT_ARCS]] {
  if {[lsearch -exact $clock_ports $clock] < 0} {
    lappend clock_ports $clock
  }
}

# ARCS
set table [open $::env(ARCS_FILE) w]
foreach slew $::env(SLEWS) {
  set_input_slews $slew
  set_input_transition $slew [get_ports $clock_ports]
  foreach row [measure_arcs $slew] {
    puts $table [join $row \t]
  }
}
close $table
