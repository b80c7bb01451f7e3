source flow/eco/layout.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_SPLICED)
set block [ord::get_db_block]
set reach $::env(ECO_REACH)

set changed {}
foreach row [eco::read_table $::env(ECO_CHANGED_NETS)] {
  lappend changed [lindex $row 0]
}

# CHECK
set report $::env(ECO_ANTENNA_REPORT)
set violations [check_antennas -report_file $report]
set failing {}
set channel [open $report]
foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
  lappend failing $name
}
close $channel
puts "Antenna violations: $violations, on nets: [join $failing {, }]"
if {$violations > 0 && ![llength $failing]} {
  error "check_antennas counts $violations violations, but $report names no net"
}

# REPAIR
# A failing changed net takes the free spare diode nearest the middle of its input
# pins: the diode's pin leaves its tie net for the failing net.
set repaired {}
set faults {}
foreach name $failing {
  set net [$block findNet $name]
  if {$name ni $changed} {
    lappend faults "$name is not a net of the change"
    continue
  }
  set sinks [lmap iterm [eco::loads $net] { eco::iterm_xy $iterm }]
  set target [eco::centroid $sinks]
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match spare_*_diode [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm A]
    if {![eco::is_tie_net [$pin getNet]]} {
      continue
    }
    set distance [eco::distance [eco::inst_xy $inst] $target]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    lappend faults [format "missing: a free spare diode within %s um of (%.1f, %.1f) um for %s" $reach {*}$target $name]
    continue
  }
  set pin [$best findITerm A]
  set tie [$pin getNet]
  set locked [lmap object [list $best $tie $net] { if {![$object isDoNotTouch]} continue; set object }]
  foreach object $locked {
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $net
  foreach object $locked {
    $object setDoNotTouch 1
  }
  lappend repaired [list [$net getName] "joined by [$best getName]/A (antenna repair)"] \
    [list [$tie getName] "left by [$best getName]/A (antenna repair)"]
  puts [format "Diode %s on %s, %.1f um from its input pins" [$best getName] $name $best_distance]
}
if {[llength $faults]} {
  error "antenna repair: [join $faults {; }]"
}

set channel [open $::env(ECO_ANTENNA_NETS) w]
foreach entry $repaired {
  puts $channel [join $entry \t]
}
close $channel
if {[llength $repaired]} {
  write_def $::env(ECO_ANTENNA_OUTPUT)
} else {
  write_db $::env(ECO_ROUTE_ODB)
}
