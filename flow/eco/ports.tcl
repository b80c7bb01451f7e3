source flow/eco/layout.tcl
source flow/eco/scenes.tcl
eco::read_libraries
read_db $::env(ECO_TIMING_DB)
eco::read_scenes

# PATHS FROM THE CHANGED PORTS
# Worst setup and hold of the paths that start at the ports the change reads, in
# function, on extracted wires.
kit_rc::extract
set ports [get_ports $::env(ECO_PORTS)]
if {[llength $ports] == 0} {
  error "no port matches $::env(ECO_PORTS)"
}
set report [open $::env(ECO_PORT_REPORT) w]
puts $report "paths from $::env(ECO_PORTS) in function at $::env(SPEED_GRADE) MHz, slack in ns"
foreach scene {func_slow func_fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -from $ports -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $delay path from $::env(ECO_PORTS) in $scene"
    }
    set path [lindex $paths 0]
    set line [format "%-10s %-5s slack %7.3f  arrival %7.3f  required %7.3f  endpoint %s" $scene \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_property $path arrival] \
      [get_property $path required] [get_full_name [$path pin]]]
    puts $report $line
    puts $line
  }
}
close $report
