set mode $::env(MODE)
set corner $::env(CORNER)

# SESSION
# The timer's with_output_to_variable returns an error of its body as its value, so a
# failing SDC or SPEF line would end the reading unseen. Here the error is raised instead.
proc sta::with_output_to_variable {name body} {
  upvar 1 $name output
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set output [sta::redirect_string_end]
  if {$code == 1} {
    error $result
  }
  return $result
}

# NETLISTS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BEAM_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design puppis_evb

set partitions [lsort [lmap cell [get_cells * -filter "ref_name == evb_beam"] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "the top holds [llength $partitions] partition instances, not 4"
}

# PARASITICS
# One flat file, so that a net across a partition pin is a single network. A warning here
# means a file of another layout.
sta::with_output_to_variable messages { read_spef $::env(SPEF_FILE) }
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
  error "reading $::env(SPEF_FILE) gave warnings"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which needs propagated clocks once
# the top has its tree.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
if {![file readable $::env(SDC_FILE)]} {
  error "$::env(SDC_FILE) cannot be read"
}
sta::with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
# axil_clk is generated outside on a port of its own, so no path joins it to clk.
regsub -all -line {^Warning 1062: generated clock axil_clk .*$} $messages {} messages
if {[regexp -nocase {warning|error} $messages]} {
  error "reading $::env(SDC_FILE) gave warnings"
}
# The SDC sets the port loads after the wires were read, and the timer takes a later load
# only once the wires are read again.
read_spef $::env(SPEF_FILE)

# ANNOTATION
# A driver with loads and no wires would mean parasitics of another layout, and one with
# some loads outside its network a net not joined across a partition pin.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count listed partial
set loaded {}
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
# Wires estimated from placement leave out the constant nets of the tie cells and of the
# buffers, inverters and delay cells that repair put on them, which carry no timing. Any other loaded driver without
# wires stops the check.
proc constant_driver {pin {depth 0}} {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match sg13g2_tie* $ref]} {
    return 1
  }
  if {$depth > 32 || ![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $ref]} {
    return 0
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  return [expr {[llength $drivers] == 1 && [constant_driver $drivers [expr {$depth + 1}]]}]
}
set constant 0
if {[info exists ::env(WIRES_ESTIMATED)] && $::env(WIRES_ESTIMATED)} {
  set loaded [lmap name $loaded {
    set driver [get_pins -quiet $name]
    if {$driver ne "" && [constant_driver $driver]} {
      incr constant
      continue
    }
    set name
  }]
}
puts "$count drivers without wires, [llength $loaded] of them with loads and not constant, $constant constant; $partial partly annotated"
if {[llength $loaded] > 0 || $partial > 0} {
  puts $annotation
  error "parasitics are missing for [llength $loaded] drivers with loads and partly missing for $partial"
}

# RESULTS
set report $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report

# CLOCK PAIRS
# A skew between the clk and axil_clk pins comes out of these margins.
foreach {from to} {clk axil_clk axil_clk clk} {
  if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
    continue
  }
  set pair_line [format "clock pair %s to %s:" $from $to]
  foreach delay {max min} {
    set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
    if {[llength $path] == 0} {
      error "no path from $from to $to"
    }
    append pair_line [format " %s slack %.3f ns" [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property [lindex $path 0] slack]]
  }
  set pairs [open $report a]
  puts $pairs $pair_line
  close $pairs
  puts $pair_line
}

set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "no path is timed"
}
set line [format "%-5s %-4s setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f hold_tns_ns %9.3f" $mode $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
set summary [open $::env(SUMMARY_FILE) w]
puts $summary $line
close $summary
puts $line

# BOUNDARY BUDGETS
if {[info exists ::env(BUDGETS_FILE)]} {
  source [file join [file dirname [info script]] boundary_budgets.tcl]
}
