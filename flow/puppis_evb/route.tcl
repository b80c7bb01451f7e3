source flow/common/views.tcl
source flow/puppis_evb/budgets.tcl

# SCENES
# Every mode at the slow and the fast corner, behind the tree.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source flow/common/repair_log.tcl
source tools/router.tcl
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

# PARTITION PINS
# The router reads a partition pin's gate area as joined on the layer that the LEF names,
# while sign-off counts it on every layer. A pin whose wire inside the partition alone
# reaches 70% of the kit's ratio, the margin that antenna repair keeps, gets a diode
# beside it, so that sign-off's reading holds as well. The screen is written in the
# router's report form, for the repair breakdown.
proc partition_pin_ratios {lef_file} {
  set ratios {}
  set channel [open $lef_file]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin $name
      set input 0
      set gates {}
      set areas {}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      set input 1
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> value]} {
      lappend gates $value
    } elseif {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
      lappend areas $area $layer
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      if {$input && [llength $gates]} {
        set gate [tcl::mathfunc::max {*}$gates]
        set cumulative 0.0
        set worst {0.0 none}
        foreach {area layer} $areas {
          set cumulative [expr {$cumulative + $area / $gate}]
          if {$cumulative > [lindex $worst 0]} {
            set worst [list $cumulative $layer]
          }
        }
        dict set ratios $pin $worst
      }
      set pin ""
    }
  }
  close $channel
  return $ratios
}

set pin_limit [expr {200.0 * (1 - $::env(ANTENNA_RATIO_MARGIN) / 100.0)}]
set beam_lef [lsearch -inline $::env(ADDITIONAL_LEFS) */evb_beam.lef]
set pin_ratios [partition_pin_ratios $beam_lef]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set screen [open $::env(REPORTS_DIR)/5_1_pin_antenna.rpt w]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "evb_beam"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $pin_ratios $pin]} {
      continue
    }
    lassign [dict get $pin_ratios $pin] ratio layer
    if {$ratio <= $pin_limit} {
      continue
    }
    puts $screen "Net: [$net getName]"
    puts $screen "  Pin: [$inst getName]/$pin (evb_beam)"
    puts $screen "    Layer: $layer"
    puts $screen [format "      Cumulative area ratio: %.2f" $ratio]
    puts $screen [format "      Required ratio: %.2f (Cumulative area) (VIOLATED)" $pin_limit]
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[lrange [$iterm getAvgXY] 1 2]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
close $screen
puts "Placed $diodes diodes at partition pins over [format %.0f $pin_limit] in the partition"
log_new_cells 5_route partition_pins
detailed_placement
check_placement -verbose

# TOPMETAL2
# Signals may use TopMetal2 between the supply straps, but a blockage from 2
# to 5 um beside every strap and bus keeps them clear by the kit's TM2.bR
# space. The 2 um left free is the layer's own spacing, which holds no wire.
proc subtract {rect cutters} {
  set pieces [list $rect]
  foreach cut $cutters {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set remaining {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
        lappend remaining $piece
        continue
      }
      if {$cut_y0 > $y0} {
        lappend remaining [list $x0 $y0 $x1 $cut_y0]
      }
      if {$cut_y1 < $y1} {
        lappend remaining [list $x0 $cut_y1 $x1 $y1]
      }
      set middle_y0 [expr {max($y0, $cut_y0)}]
      set middle_y1 [expr {min($y1, $cut_y1)}]
      if {$cut_x0 > $x0} {
        lappend remaining [list $x0 $middle_y0 $cut_x0 $middle_y1]
      }
      if {$cut_x1 < $x1} {
        lappend remaining [list $cut_x1 $middle_y0 $x1 $middle_y1]
      }
    }
    set pieces $remaining
  }
  return $pieces
}

proc grown {rect margin} {
  set die [[ord::get_db_block] getDieArea]
  lassign $rect x0 y0 x1 y1
  return [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
    [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
}

set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set supply {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
        lappend supply [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set clear [lmap rect $supply { grown $rect [ord::microns_to_dbu 2] }]
foreach rect $supply {
  foreach piece [subtract [grown $rect [ord::microns_to_dbu 5]] $clear] {
    odb::dbObstruction_create $block $top_metal2 {*}$piece
  }
}

# GLOBAL ROUTE
# Metal2 and Metal3 keep most of their room for pin access, which shortens
# detailed routing.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes 5_1_grt

# REPAIR ON GLOBAL ROUTES
# Global routes read the root gates' enables about half a nanosecond worse than the
# extracted wires do, and the repair that goes by the worst end stops there, leaving the
# histogram SRAMs' read-modify-write paths, which then miss on the extracted wires. Every
# end that is within reach is closed.
global_route -start_incremental
repair_design
log_new_cells 5_route design
budgets::bound
router::close_every_end
repair_timing -setup
budgets::release
log_new_cells 5_route setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
log_new_cells 5_route hold

# Slew is repaired once more after hold repair, with a margin for the nets that hold
# repair lengthened.
repair_design -slew_margin 40
log_new_cells 5_route slew_margin

# Every mode holds the test inputs by case analysis, and the timer gives a held net no
# edge, so repair passes their nets by. Setup repair strung single-drive inverters along
# scan_en to flops in the margin rows, which sign-off, timing each cell's slew whatever
# its value, read at 3.8 ns against 2.5. The hold is lifted while their nets are repaired,
# with wide margins, because detailed routing took one such net 30% over its driver's
# capacitance limit at margins of 40 and 20%.
set test_ports [get_ports {scan_en test_mode mbist_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 60 -cap_margin 50
log_new_cells 5_route test_inputs
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_congestion.rpt
estimate_parasitics -global_routing
report_scenes 5_2_grt

# ANTENNAS
# The partition's LEF gives the gate area behind each of its inputs and the driver's
# diffusion behind each output, so the check sees both sides of a net that crosses a
# partition pin, and a diode goes in only where a net breaks the kit's ratios. Each
# repair follows a report of the violations, from which the repair breakdown names the
# rule behind every diode. On global routes the check lists only what bridges can't cure.
check_antennas -report_file $::env(REPORTS_DIR)/5_2_grt_antenna.rpt
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
log_new_cells 5_route antennas
check_placement -verbose
check_antennas
write_db $::env(RESULTS_DIR)/5_1_grt.odb
source flow/common/decap.tcl
log_new_cells 5_route decap

# DETAILED ROUTE
# The router would cure antenna violations at the end of its run without telling which,
# so it routes without the cure first. The check then reports every violation on the
# detailed wires, and the repair adds bridges and, where they can't help, diodes, which
# the second call joins.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 {*}[router::no_antenna_cure]
check_antennas -report_file $::env(REPORTS_DIR)/5_3_drt_antenna.rpt
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
log_new_cells 5_route route_antennas
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
log_new_cells 5_route route_antennas

# DETECTOR ANTENNAS
# A det_valid wire runs from its partition pin along the die edge to the
# channel, where there are no rows for a diode, and down to the root gates.
# Where the edge run lies on a lower layer than the climb down, the
# partition's gate sees it alone while it is etched. Such nets are routed
# again from Metal4 up, which puts the edge run on Metal5 above the climb
# down, so the root gates are joined before it is etched.
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antenna.rpt
set channel [open $::env(REPORTS_DIR)/5_route_antenna.rpt]
set failing {}
foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
  lappend failing $name
}
close $channel
if {[llength $failing]} {
  puts "Routing again from $::env(ANTENNA_SAFE_LAYER) up: $failing"
  global_route -start_incremental
  foreach name $failing {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  set_routing_layers -signal $::env(ANTENNA_SAFE_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(ANTENNA_SAFE_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  check_antennas -report_file $::env(REPORTS_DIR)/5_route_antenna.rpt
}
log_new_cells 5_route route_antennas
write_stage 5_route

# TIMING ON EXTRACTED WIRES
set parasitics [kit_rc::extract slow $::env(RESULTS_DIR)/parasitics_5_route]

# The port budgets count from the mean clock arrival, which the SDC measures when it is
# read, so the modes are read again on the extracted wires, as sign-off reads them. The
# SPEF follows again, because the timer keeps the reduced nets that the SDC's arrivals
# built, and a set_load after them would not reach those.
read_modes
kit_rc::read_corners $parasitics
report_scenes 5_route
