source flow/common/views.tcl
source flow/puppis_evb/budgets.tcl

# SCENES
# Every mode at the slow and the fast corner, so that the tree and the repairs
# see shift and bist, and hold at the fast corner, in one session.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source flow/common/repair_log.tcl

# Behind the tree, axil_clk warns that no path joins it to clk: it is
# generated outside on a port of its own, in phase with clk at the pins.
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
  source flow/common/kit_rc.tcl
  kit_rc::set_estimates
}

foreach sdc $::env(MODE_SDC_FILES) {
  regexp {_([a-z]+)\.sdc$} $sdc -> mode
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

# A command that names no scene takes its mode's first, the slow corner.
suppress_message STA 1556

read_modes
set_mode func

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Arrival midway between early and late, as sign-off measures it.
proc arrival {pin clock {scene func_slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 5 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# Spare flops take no clock in function and are left out.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_sdf* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins clock {scene func_slow}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $clock $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc mean_flop_arrival {clock} {
  return [mean_arrival [flop_clock_pins $clock] $clock]
}

# PORT BUFFERS
# Every port but the clocks meets a buffer of its own; the detector ports'
# buffers take the rows between the die edge and the partitions. buffer_ports
# leaves out the inputs held by case analysis in this mode, so those are
# buffered one by one.
set clock_ports {}
foreach mode [lmap sdc $::env(MODE_SDC_FILES) { regsub {.*_([a-z]+)\.sdc$} $sdc {\1} }] {
  set_mode $mode
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
}
set_mode func
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Setup repair at placement may already have buffered an input's wire next to its loads,
# far from the pin, and buffer_ports then leaves that input alone. Such an input gets a
# buffer of its own at the pin too.
set near [expr {30 * [$block getDbUnitsPerMicron]}]
foreach port [get_ports -filter "direction == input"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || [$net isDoNotTouch] || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bare [expr {[llength [$net getITerms]] > 1}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || abs($x - $pin_x) + abs($y - $pin_y) > $near} {
      set bare 1
    }
  }
  if {$bare} {
    set location [list [expr {$pin_x / double([$block getDbUnitsPerMicron])}] \
      [expr {$pin_y / double([$block getDbUnitsPerMicron])}]]
    set name input_[regsub -all {[][]} [$bterm getName] _]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -location $location \
      -buffer_name $name -net_name $name
  }
}
log_new_cells 4_cts ports

# Repair leaves the port buffers where they are. Setup repair took some out and left
# up to 1.6 mm of unbuffered wire on a pin, whose load the chip's driver then sees.
foreach port [get_ports -filter "direction == input || direction == output"] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

detailed_placement

# PIN DIODES
# Every input pin gets an antenna diode on its own net, between the pin and its port
# buffer, so that the pin allows the chip at least 2,000 um2 of metal. The diodes come
# after buffer_ports, which takes a pin with a diode for unbuffered and puts a new buffer
# between pin and diode. Diode and net are then held, so that no later step puts a cell
# between them or takes the diode out.
proc add_pin_diode {bterm at_pin} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {!$at_pin && [llength $loads] > 1} {
    error "[$bterm getName] reaches [llength $loads] cells, expected its port buffer alone"
  }
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set diode [odb::dbInst_create $block $master pin_diode_[regsub -all {[][]} [$bterm getName] _]]
  [$diode findITerm A] connect $net

  # Beside the port buffer, else at the pin, inside the core.
  if {[llength $loads] && !$at_pin} {
    set buffer [[lindex $loads 0] getInst]
    lassign [$buffer getLocation] x y
    set x [expr {$x + [[$buffer getMaster] getWidth]}]
  } else {
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
  $net setDoNotTouch 1
  return $diode
}

proc in_rows {inst rows} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc row_use {rows} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [in_rows $inst $rows]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [list [expr {$cell_area / $scale}] [expr {$row_area / $scale}]]
}

# The margin rows lie between the die edge and the partitions, and hold the detector
# ports' buffers and diodes.
set low {}
set high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "evb_beam"} {
    lappend low [[$inst getBBox] yMin]
    lappend high [[$inst getBBox] yMax]
  }
}
set low [tcl::mathfunc::min {*}$low]
set high [tcl::mathfunc::max {*}$high]
set margin {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $low || [$box yMin] >= $high} {
    lappend margin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign [row_use $margin] margin_cells margin_area
set die [$block getDieArea]
set pin_diodes {}
set edge_diodes {}
foreach port [get_ports -filter "direction == input"] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set diode [add_pin_diode $bterm 0]
  lappend pin_diodes $diode
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    lappend edge_diodes $diode
  }
}
log_new_cells 4_cts pin_diodes
detailed_placement

# The diodes of the pins on the north and south edges must stay in the margin rows.
set outside [lmap diode $edge_diodes { if {[in_rows $diode $margin]} continue; $diode getName }]
if {[llength $outside]} {
  error "[llength $outside] diodes of north and south pins lie outside the margin rows: [lrange $outside 0 9]"
}
lassign [row_use $margin] margin_cells_after
set report [open $::env(REPORTS_DIR)/4_cts_pin_diodes.rpt w]
foreach line [list \
  [format "pin diodes %d, %d of them in the margin rows for the north and south pins" [llength $pin_diodes] \
    [llength $edge_diodes]] \
  [format "margin rows %d, %.0f um2" [llength $margin] $margin_area] \
  [format "margin row use before the diodes %.0f um2 (%.1f%%), after %.0f um2 (%.1f%%)" \
    $margin_cells [expr {100 * $margin_cells / $margin_area}] \
    $margin_cells_after [expr {100 * $margin_cells_after / $margin_area}]]] {
  puts $report $line
  puts $line
}
close $report

# SRAM CLOCK PINS
# The SRAMs leave the tree while it is built, and are clocked afterwards from
# their root gate through buffers of their own, ahead of the registers below
# that gate. That early edge takes part of their input hold (up to 1.05 ns at
# the slow corner) off the data paths, hold repair adds delay cells for the
# rest, and the read paths gain as much.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_pins [[$iterm getNet] getName] $iterm
      $iterm disconnect
    }
  }
}

# TREE
# The cells' fanout limit of 8 binds the clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
log_new_cells 4_cts clock_tree

# The tree builder treats the two mux inputs on scan_clk as sinks of a tree
# of their own and reaches them about 1.4 ns apart. That tree is taken out,
# and the net is buffered again as a plain wire, so that both muxes switch
# together in shift.
set scan_net [[$block findBTerm scan_clk] getNet]
set tree_cells {}
set tree_nets {}
set sinks {}
set nets [list $scan_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend tree_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
          lappend tree_nets [$output getNet]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_net
}
foreach inst $tree_cells {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
set_mode shift
repair_clock_nets
log_new_cells 4_cts scan_clock
set_mode func

# On the kit's wire values the wire needs no repeater, which would leave the port on
# the muxes' inputs, so the pin gets a buffer of its own, as every port has.
if {![llength [lsearch -all -inline -regexp [lmap iterm [$scan_net getITerms] { [[$iterm getInst] getMaster] getName }] \
    {^sg13g2_buf_}]]} {
  set box [[$block findBTerm scan_clk] getBBox]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$scan_net getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]] \
    -buffer_name input_scan_clk -net_name input_scan_clk
  log_new_cells 4_cts scan_clock_port
}

proc pins_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc add_buffer {name master input output location} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# A strong buffer beside each root gate feeds one buffer beside each of its
# SRAMs, so the gate's own load grows by a single pin.
set index 0
dict for {net_name iterms} $sram_pins {
  set gate_net [$block findNet $net_name]
  set gate [[$gate_net getFirstOutput] getInst]
  set trunk [odb::dbNet_create $block sram_clock_trunk_$index]
  $trunk setSigType CLOCK
  add_buffer sram_clock_root_$index sg13g2_buf_8 $gate_net $trunk [$gate getLocation]
  set groups {}
  foreach iterm $iterms {
    dict lappend groups [[$iterm getInst] getName] $iterm
  }
  set branch 0
  dict for {inst_name pins} $groups {
    set clock_net [odb::dbNet_create $block sram_clock_${index}_$branch]
    $clock_net setSigType CLOCK
    foreach iterm $pins {
      $iterm connect $clock_net
    }
    add_buffer sram_clock_buffer_${index}_$branch sg13g2_buf_4 $trunk $clock_net [pins_centre $pins]
    incr branch
  }
  incr index
}
log_new_cells 4_cts sram_clock
global_connect
detailed_placement

# BALANCE
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set tolerance 0.04
set delay_buffer sg13g2_buf_2

# The bus clock has a tree of its own under its mux. It is delayed at its root
# to the core registers' mean, because paths between the two are timed as
# synchronous, and the scan chains join both trees in shift.
set core_mean [mean_flop_arrival clk]
set bus_root [[[$block findInst u_axil_clock_mux.u_cell] findITerm X] getNet]
set bus_mean [mean_flop_arrival axil_clk]
for {set step 0} {$core_mean - $bus_mean > $tolerance} {incr step} {
  if {$step == 30} {
    error "the axil_clk registers stay [expr {$core_mean - $bus_mean}] ns early"
  }
  insert_buffer -buffer_cell $delay_buffer -net [$bus_root getName] \
    -buffer_name axil_clock_delay -net_name axil_clock_delay
  estimate_parasitics -placement
  set bus_mean [mean_flop_arrival axil_clk]
}

# A partition's clock pin leads the core registers by the insertion delay
# that its slow view states for the slew at the pin.
proc view_insertion {view slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "no max_clock_tree_path arc in $view"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}
  regexp [string map [list TEMPLATE $template] $pattern] $text -> index
  set index [split $index ,]
  for {set k 0} {$k < [llength $index] - 2 && [lindex $index $k+1] < $slew} {incr k} {}
  lassign [lrange $index $k $k+1] x0 x1
  lassign [lrange $values $k $k+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *evb_beam*]
set core_mean [mean_flop_arrival clk]
# Delay goes in ahead of the partition's root gate, so that the pin keeps the
# driver that the tree sized for it.
foreach inst [get_cells -filter "ref_name == evb_beam"] {
  set name [get_full_name $inst]
  set pin [get_pins $name/clk]
  set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
  while {[regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set gate_clock [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "name == CLK"]
  set insertion [view_insertion $view [get_property $pin slew_max]]
  set target [expr {$core_mean - $insertion}]
  for {set step 0} {$target - [arrival $pin clk] > $tolerance} {incr step} {
    if {$step == 30} {
      error "$name/clk stays [expr {$target - [arrival $pin clk]}] ns early"
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins $gate_clock \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
  }
}
log_new_cells 4_cts clock_balance
detailed_placement

# CLOCK PIN DIODES
# The clock pins take their diodes at the pin only now. The scan clock's net is taken
# apart and buffered again above, which a held net or cell would forbid. A clock pin
# may reach more than one cell, since it has no port buffer.
foreach name [lsort -unique $clock_ports] {
  lappend pin_diodes [add_pin_diode [$block findBTerm $name] 1]
}
log_new_cells 4_cts pin_diodes
detailed_placement
puts "[llength $pin_diodes] pin diodes, [llength [lsort -unique $clock_ports]] of them on clock pins"

# REPAIR
# Hold repair may also use the delay cells, which placement and setup
# repair leave alone.
estimate_parasitics -placement
budgets::bound
repair_timing -setup
budgets::release
log_new_cells 4_cts setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
log_new_cells 4_cts hold
detailed_placement
check_placement -verbose

write_stage 4_cts
write_verilog $::env(RESULTS_DIR)/4_cts.v
estimate_parasitics -placement

# CLOCK REPORT
set report [open $::env(REPORTS_DIR)/4_cts_clocks.rpt w]
set core_mean [mean_flop_arrival clk]
puts $report [format "clk registers, mean arrival %.3f ns" $core_mean]
puts $report [format "axil_clk registers, mean arrival %.3f ns" [mean_flop_arrival axil_clk]]
set core_pins [flop_clock_pins clk]
set bus_pins [flop_clock_pins axil_clk]
puts $report [format "in shift, scan_clk at the clk registers %.3f ns, at the axil_clk registers %.3f ns" \
  [mean_arrival $core_pins scan_clk shift_slow] [mean_arrival $bus_pins scan_clk shift_slow]]
foreach inst [get_cells -filter "ref_name == evb_beam"] {
  set pin [get_pins [get_full_name $inst]/clk]
  set pin_arrival [arrival $pin clk]
  set insertion [view_insertion $view [get_property $pin slew_max]]
  puts $report [format "%s/clk %.3f ns, insertion %.3f ns, registers inside %+.3f ns from the mean" \
    [get_full_name $inst] $pin_arrival $insertion [expr {$pin_arrival + $insertion - $core_mean}]]
}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [lindex [get_pins -of_objects $inst -filter "name =~ A_CLK"] 0]
  puts $report [format "%s/A_CLK %.3f ns, %.3f ns ahead of the mean" [get_full_name $inst] \
    [arrival $pin clk] [expr {$core_mean - [arrival $pin clk]}]]
}
close $report

report_design_area
set summary [open $::env(REPORTS_DIR)/4_cts_timing.txt w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set line [format "%-11s setup_slack_ns %7.3f setup_tns_ns %9.3f hold_slack_ns %7.3f hold_tns_ns %9.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts $line
}
close $summary
