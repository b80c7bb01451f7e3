source flow/common/views.tcl

# One mode at the slow corner on extracted wires, as the reset tree report reads them.
set ::clock_tree_built 1
read_libraries slow
read_db $::env(ODB_FILE)
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  puts $messages
  error "reading $::env(SDC_FILE) gave warnings"
}
source flow/common/kit_rc.tcl
kit_rc::extract
set block [ord::get_db_block]

# TREE ROOTS
# A tree is named by the root net that its sinks reach through buffers, inverters and
# fine clock gates: the clock port or mux, or a root gate's output.
set roots {}
foreach pattern $::env(CLOCK_ROOTS) {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots [[$iterm getNet] getName]
      }
    }
  }
}
foreach port $::env(CLOCK_PORTS) {
  lappend roots [[[$block findBTerm $port] getNet] getName]
}
if {![llength $roots]} {
  error "no clock root found for $::env(CLOCK_ROOTS) $::env(CLOCK_PORTS)"
}

proc root_of {net roots} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] in $roots} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# SINKS
# Flop clock pins, with spare flops counted apart, and the clock pins of the spare
# clock gates.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
    set pin CLK
    set kind [expr {[string match spare_* $name] ? "spare_flop" : "flop"}]
  } elseif {[string match spare_*_clock_gate $name]} {
    set pin CLK
    set kind spare_gate
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  set root [root_of $net $roots]
  if {$root eq ""} {
    error "$name/$pin reaches no clock root"
  }
  with_output_to_variable text { report_arrival $name/$pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $name/$pin"
  }
  lappend arrivals($root) [list $kind $late]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Clock trees of $::env(DESIGN_NAME) in [file tail $::env(ODB_FILE)], func mode, slow corner, $::env(SPEED_GRADE) MHz, late arrivals"
puts $report [format "%-28s %6s %6s %6s %9s %9s %9s %9s" root_driver flops spares gates min_ns mean_ns max_ns skew_ns]
foreach root [lsort [array names arrivals]] {
  set values [lmap entry $arrivals($root) { lindex $entry 1 }]
  set counts [dict create flop 0 spare_flop 0 spare_gate 0]
  foreach entry $arrivals($root) {
    dict incr counts [lindex $entry 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set label $root
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      set label [[$iterm getInst] getName]
    }
  }
  puts $report [format "%-28s %6d %6d %6d %9.3f %9.3f %9.3f %9.3f" $label [dict get $counts flop] \
    [dict get $counts spare_flop] [dict get $counts spare_gate] $low $mean $high [expr {$high - $low}]]
}
close $report
puts [read [set channel [open $::env(REPORT_FILE)]]]
close $channel
