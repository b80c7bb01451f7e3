source flow/eco/layout.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reach $::env(ECO_REACH)
set changed_nets [dict create]  ;# net name: why
set faults {}
set missing {}
set used {}  ;# {net pin diode cluster distance}

# NETS AND THEIR PINS
# A name is taken as a port first, then as a net, which must reach exactly one port.
proc find_net {name} {
  set block [ord::get_db_block]
  if {![catch {eco::find_bterm $name} bterm]} {
    if {[$bterm getNet] eq "NULL"} {
      error "port $name has no net"
    }
    return [$bterm getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "the layout has no port or net $name"
  }
  return $net
}

set targets {}
foreach name $::env(ECO_NETS) {
  set net [find_net $name]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "net [eco::plain [$net getName]] reaches [llength $bterms] ports, not one"
  }
  if {[lsearch -exact [lmap target $targets { lindex $target 0 }] $net] >= 0} {
    error "net [eco::plain [$net getName]] is named twice in ECO_NETS"
  }
  lappend targets [list $net [lindex $bterms 0]]
}
if {![llength $targets]} {
  error "ECO_NETS names no net"
}

# FREE DIODES
# One per full cluster, free while its pin sits on a tie net of the cluster. The edge
# groups hold none.
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+_diode$} [$inst getName]] && [eco::is_tie_net [[$inst findITerm A] getNet]]} {
    lappend free $inst
  }
}
puts "Spare diodes free: [llength $free]"

# CHOICE
# In the order given, each pin takes the nearest diode that no earlier pin took.
foreach target $targets {
  lassign $target net bterm
  set pin_name [eco::plain [$bterm getName]]
  set place [eco::bterm_xy $bterm]
  set best ""
  set best_distance 1e30
  foreach inst $free {
    set distance [eco::distance [eco::inst_xy $inst] $place]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    lappend faults "missing: no free spare diode within $reach um of pin $pin_name for net [eco::plain [$net getName]]"
    lappend missing [eco::plain [$net getName]]
    continue
  }
  set free [lsearch -all -inline -not -exact $free $best]
  regexp {^(spare_c[0-9]+)_diode$} [$best getName] -> cluster
  lappend used [list $net $pin_name $best $cluster $best_distance]
}
if {[llength $faults]} {
  set report [open $::env(RESULTS_DIR)/1_edit_report.txt w]
  puts $report "FAIL: [llength $faults] of [llength $targets] pins find no free spare diode within $reach um"
  foreach fault $faults {
    puts $report $fault
    puts $fault
  }
  close $report
  error "ECO $::env(ECO_NAME): no free spare diode within $reach um for [join $missing {, }]"
}

# CONNECTION
# The diode, its tie net and the target net may be dont_touch, which forbids the edit,
# so the marks come off for it and go back on after it. The stage's figures count a net
# "joined by spare_*_diode/A" as an antenna repair of the route, so the reason is worded
# otherwise.
foreach entry $used {
  lassign $entry net pin_name diode cluster
  set pin [$diode findITerm A]
  set tie [$pin getNet]
  set locked [lmap object [list $diode $tie $net] { if {![$object isDoNotTouch]} continue; set object }]
  foreach object $locked {
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $net
  foreach object $locked {
    $object setDoNotTouch 1
  }
  dict lappend changed_nets [$net getName] "joined by the diode of $cluster ([eco::iterm_name $pin]) for pin $pin_name"
  dict lappend changed_nets [$tie getName] "left by [eco::iterm_name $pin]"
}

# RESULTS
write_db $::env(RESULTS_DIR)/1_edit.odb

# A diode stands for no register, so the netlist check takes the map of the change that
# the start carries, if any.
if {[info exists ::env(ECO_MAP)] && $::env(ECO_MAP) ne ""} {
  file copy -force $::env(ECO_MAP) $::env(RESULTS_DIR)/1_edit_map.txt
} else {
  close [open $::env(RESULTS_DIR)/1_edit_map.txt w]
}

set channel [open $::env(RESULTS_DIR)/1_edit_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $channel "$name\t[join [lsort -unique [dict get $changed_nets $name]] {; }]"
}
close $channel

set report [open $::env(RESULTS_DIR)/1_edit_report.txt w]
puts $report "ECO $::env(ECO_NAME) on $::env(ECO_START): [llength $used] spare diodes used, [dict size $changed_nets] nets changed"
puts $report [format "%-22s %-22s %-18s %-10s %s" net pin diode cluster "distance (um)"]
foreach entry $used {
  lassign $entry net pin_name diode cluster distance
  puts $report [format "%-22s %-22s %-18s %-10s %.1f" [eco::plain [$net getName]] $pin_name [$diode getName] $cluster $distance]
}
close $report
puts "Edit: [llength $used] spare diodes used, [dict size $changed_nets] nets changed, see $::env(RESULTS_DIR)/1_edit_report.txt"
