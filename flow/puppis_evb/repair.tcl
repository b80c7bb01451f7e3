source flow/common/views.tcl

# SCENES
# Every mode at the slow and the fast corner, behind the tree.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
source flow/common/repair_log.tcl
set ::clock_tree_built 1

foreach sdc $::env(MODE_SDC_FILES) {
  regexp {_([a-z]+)\.sdc$} $sdc -> mode
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

# A command that names no scene takes its mode's first, the slow corner.
suppress_message STA 1556

# axil_clk warns that no path joins it to clk: it is generated outside on a
# port of its own, in phase with clk at the pins.
proc read_modes {} {
  foreach sdc $::env(MODE_SDC_FILES) {
    regexp {_([a-z]+)\.sdc$} $sdc -> mode
    with_output_to_variable messages { read_sdc -mode $mode $sdc }
    puts -nonewline $messages
    regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
    if {[regexp {WARNING|ERROR} $messages]} {
      error "reading $sdc gave warnings"
    }
  }
}
read_modes
source flow/common/kit_rc.tcl
kit_rc::set_estimates
set_mode func

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)

proc report_scenes {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set line [format "%-11s setup_slack_ns %7.3f setup_tns_ns %9.3f hold_slack_ns %7.3f hold_tns_ns %9.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $report $line
    puts $line
  }
  close $report
}

# TIMING ON EXTRACTED WIRES
# The routing stage repairs hold on global-route estimates, which read hold short by
# about a tenth of a nanosecond on some SRAM inputs, and its hold buffers can then cost a
# setup path more than it has. On the extracted wires, every hold buffer on the worst path
# to an endpoint that misses setup is taken out, from the endpoint back, while every hold
# check through it keeps the stage's hold margin. The stage leaves the database as it is
# when no endpoint misses setup.
kit_rc::read_corners $::env(RESULTS_DIR)/parasitics_5_route/[$block getName]
report_scenes 5_3_extracted
set scenes [lmap scene [sta::scenes] {$scene name}]
set slow_scenes [lsearch -all -inline $scenes *_slow]

# The worst hold slack through PIN over every scene, and the arrival at PIN on that path.
# PIN is a hold buffer's, whose name holds no character that a pattern reads.
proc hold_through {pin scenes} {
  set name [get_full_name $pin]
  with_output_to_variable text { report_checks -path_delay min -through $pin -scenes $scenes -format json }
  if {![regexp {"slack": ([-+.e0-9]+)} $text -> slack]} {
    error "no hold path through $name"
  }
  if {![regexp "\"pin\": \"$name\"\[^\}\]*\"arrival\": (\[-+.e0-9\]+)" $text -> arrival]} {
    error "cannot read the arrival at $name"
  }
  return [list [expr {$slack * 1e9}] [expr {$arrival * 1e9}]]
}

set removals {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -scenes $slow_scenes] {
  set taken 0.0
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {![regexp {^hold\d+$} $name] || [get_property $pin direction] ne "output" || $name in $removals} {
      continue
    }
    lassign [hold_through $pin $scenes] slack out_arrival
    lassign [hold_through [get_pins $name/A] $scenes] - in_arrival
    set delay [expr {$out_arrival - $in_arrival}]
    if {$slack - $taken - $delay < $::env(HOLD_SLACK_MARGIN)} {
      break
    }
    set taken [expr {$taken + $delay}]
    lappend removals $name
    puts [format "Taking out %s on the path to %s: hold slack %.3f ns, delay %.3f ns" $name \
      [get_full_name [$path_end pin]] $slack $delay]
  }
}
if {[llength $removals]} {
  # Only the nets of the buffers taken out are routed again.
  set nets {}
  foreach name $removals {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  global_route -start_incremental
  remove_buffers {*}[lmap name $removals { get_cells $name }]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antenna.rpt] > 0} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1
  }
}
log_new_cells 5_3_repair hold_buffers_out
write_stage 5_3_repair

# TIMING ON EXTRACTED WIRES AFTER REPAIR
if {[llength $removals]} {
  set parasitics [kit_rc::extract slow $::env(RESULTS_DIR)/parasitics_5_3_repair]
  read_modes
  kit_rc::read_corners $parasitics
}
report_scenes 5_3_repair
