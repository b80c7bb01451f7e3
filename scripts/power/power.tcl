# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}

# NETLISTS
# Both levels are linked into one flat design, so every net that crosses a partition
# boundary is seen whole, from its driver to its last load.
read_verilog $::env(BEAM_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design puppis_evb
set block [ord::get_db_block]

# WIRES
# Extracted wires come as one flat file of both levels, in which a net across a partition
# pin is one network. A loaded driver without wires would mean a file of another layout.
# The file can hold nets that the flat netlist merged away, such as a partition output
# driven by a tie cell and left open at the top, so these are only counted.
if {[info exists ::env(WIRES_SPEF)]} {
  read_sdc $::env(SDC_FILE)
  sta::redirect_string_begin
  read_spef $::env(WIRES_SPEF)
  set messages [sta::redirect_string_end]
  set missing_nets [regexp -all -line {^\[WARNING STA-1650\]} $messages]
  regsub -all -line {^\[WARNING STA-1650\] .*$} $messages {} others
  if {[regexp -nocase {warning|error} $others]} {
    puts $messages
    error "reading $::env(WIRES_SPEF) gave warnings"
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count listed partial
  set loaded 0
  foreach name [split [string trim $listed] "\n"] {
    set driver [get_pins -quiet [string trim $name]]
    if {$driver ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] \
                                     -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  if {$loaded > 0 || $partial > 0} {
    puts $annotation
    error "wires are missing for $loaded drivers with loads and partly missing for $partial"
  }
  set wires "wires extracted drivers_without_wires $count with_loads $loaded nets_not_in_netlists $missing_nets"
} else {
  # PLACEMENT
  # The router's databases do not load here, so each level's placement is read from its
  # DEF into a database of its own. A partition cell lands at its place in the partition
  # seen through the transform of the partition instance at the top.
  proc read_layout {def lefs} {
    set db [odb::dbDatabase_create]
    foreach lef $lefs {
      odb::read_lef $db $lef
    }
    return [[odb::read_def [$db getTech] $def] getBlock]
  }

  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)]
  set beam_layout [read_layout $::env(BEAM_DEF) $lefs]
  set top_layout [read_layout $::env(TOP_DEF) [concat $lefs $::env(PARTITION_LEF)]]
  $block setDieArea [$top_layout getDieArea]

  proc place_copy {flat_name transform} {
    set flat [[ord::get_db_block] findInst $flat_name]
    if {$flat eq "NULL"} {
      error "$flat_name is placed but not in the netlists"
    }
    $flat setTransform $transform
    $flat setPlacementStatus PLACED
  }

  set partitions 0
  foreach inst [$top_layout getInsts] {
    if {[[$inst getMaster] getName] ne "evb_beam"} {
      place_copy [$inst getName] [$inst getTransform]
      continue
    }
    incr partitions
    set partition [$inst getTransform]
    foreach cell [$beam_layout getInsts] {
      set transform [$cell getTransform]
      $transform concat $partition
      place_copy [$inst getName]/[$cell getName] $transform
    }
  }
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  if {$partitions != 4 || [llength $unplaced] > 0} {
    error "$partitions partitions placed, [llength $unplaced] cells without a place, first [lindex $unplaced 0]"
  }

  # Port pins, so that the nets to the die edge get their length.
  set tech [ord::get_db_tech]
  foreach bterm [$top_layout getBTerms] {
    set flat [$block findBTerm [$bterm getName]]
    if {$flat eq "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set pin [odb::dbBPin_create $flat]
      foreach box [$bpin getBoxes] {
        odb::dbBox_create $pin [$tech findLayer [[$box getTechLayer] getName]] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $pin setPlacementStatus PLACED
    }
  }
  puts "placed [llength [$block getInsts]] cells of both levels"
  set wires "wires estimated placed_cells [llength [$block getInsts]]"

  # PARASITICS
  source flow/common/kit_rc.tcl
  kit_rc::set_estimates
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
}

# POWER BY LEVEL AND GROUP
# The groups follow the timer's own: memories, then cells whose outputs all lie in the
# clock network, then cells that hold state, then the rest. Their sum over the levels
# is held against the design total below.
proc cell_class {master} {
  set lib_cell [get_lib_cells */$master]
  if {[get_property $lib_cell is_memory]} {
    return macro
  }
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $pin direction] eq "internal"} {
      return sequential
    }
  }
  return combinational
}

proc in_clock_network {inst clock_nets} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set classes [dict create]
set groups {}
foreach sta_inst [get_cells *] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [[$inst getMaster] getName]
  if {![dict exists $classes $master]} {
    dict set classes $master [cell_class $master]
  }
  set group [dict get $classes $master]
  if {$group ne "macro" && [in_clock_network $inst $clock_nets]} {
    set group clock
  }
  set level puppis_evb
  regexp {^(u_beam\d+)/} [$inst getName] -> level
  lappend groups $sta_inst "$level $group"
}
if {[llength $groups] != 2 * [llength [$block getInsts]]} {
  error "[expr {[llength $groups] / 2}] of [llength [$block getInsts]] cells found in the timer"
}

# ACTIVITY
# Each run's window, dumped from the netlist simulation of the bench, annotates every
# cell pin it holds. Pins it misses take the propagated activity of their inputs. A pin
# that a later dump misses would keep the earlier run's activity, so the pins of each
# dump are counted against those annotated in all.
set_power_activity -input -activity 0.1 -duty 0.5

# Finds the generated clock's period, which the dump's clocks are checked against.
report_clock_properties

set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $wires
puts $table $wires
foreach {run vcd} $::env(ACTIVITY) {
  sta::redirect_string_begin
  set failed [catch {read_vcd -scope tb_puppis_evb/dut $vcd} failure]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$failed} {
    error $failure
  }
  with_output_to_variable annotation { report_activity_annotation }
  puts $annotation
  if {![regexp {Annotated (\d+) pin activities} $messages -> annotated] ||
      ![regexp {vcd\s+(\d+)} $annotation -> from_dumps] ||
      ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "no activity annotation for $run"
  }
  report_power

  set sums [dict create]
  foreach {sta_inst key} $groups {
    set power [sta::instance_power $sta_inst $scene]
    if {[dict exists $sums $key]} {
      set power [lmap sum [dict get $sums $key] value $power {expr {$sum + $value}}]
    }
    dict set sums $key $power
  }
  set design [sta::design_power $scene]
  puts $table "run $run annotated $annotated unannotated $unannotated stale [expr {$from_dumps - $annotated}]"
  puts $table "design $design"
  foreach key [lsort [dict keys $sums]] {
    puts $table "level $key [dict get $sums $key]"
  }
}
close $table
