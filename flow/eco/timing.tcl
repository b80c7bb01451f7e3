source flow/eco/layout.tcl
source flow/eco/scenes.tcl
eco::read_libraries
read_db $::env(ECO_START_DB)
eco::read_scenes
set block [ord::get_db_block]

# The stage's reach for spares, 300 um, where the make gives none.
set reach [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 300}]
set rounds 3
set changed_nets [dict create]  ;# net name: why

# CASE CONSTRAINTS
# They add to the functional mode, as the case's sign-off configuration does.
foreach sdc $::env(ECO_SDC) {
  with_output_to_variable messages { read_sdc -mode func $sdc }
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "reading $sdc gave warnings"
  }
}
set scenes [lmap scene [sta::scenes] {$scene name}]

# Hold endpoints below zero in any scene, each with its worst slack.
proc failing_endpoints {} {
  set worst [dict create]
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 10000 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      set ::pin_of($name) $pin
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  return [lsort -real -stride 2 -index 1 $worst]
}

# The worst slack of one endpoint over every scene, or "" where nothing is timed.
proc endpoint_slack {name delay} {
  set worst ""
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -to $::pin_of($name)] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# SPARES
# A delay cell or buffer is free while its input sits on a tie net of its cluster and
# its output drives nothing. Delay cells are taken first.
proc free_spare {master} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {![eco::is_tie_net [$input getNet]]} {
      continue
    }
    if {[$output getNet] ne "NULL" && [llength [eco::loads [$output getNet]]]} {
      continue
    }
    lappend spares $inst
  }
  return $spares
}

proc nearest_spare {place} {
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_buf_4} {
    set best ""
    set best_distance 1e30
    foreach inst [free_spare $master] {
      set distance [eco::distance $place [eco::inst_xy $inst]]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance <= $::reach} {
      return [list $best $best_distance]
    }
  }
  return ""
}

proc note_net {net why} {
  dict lappend ::changed_nets [$net getName] $why
}

# NET SPLIT
# The spare's input joins the endpoint's net on the driver side, and its output drives
# the endpoint alone on a net of its own.
proc split_net {sink spare} {
  set old_net [$sink getNet]
  set input [$spare findITerm A]
  set output [$spare findITerm X]
  set tie_net [$input getNet]
  set name [eco::plain [$spare getName]]
  set new_net [odb::dbNet_create $::block ${name}_hold]
  if {$new_net eq "NULL"} {
    error "net ${name}_hold exists already: the start is not a released database"
  }
  $new_net setSigType SIGNAL

  # The spare and its tie net are dont_touch, which forbids any edit of their pins, so
  # the marks come off for the edit and go back on after it.
  set marked [list $spare [$spare isDoNotTouch] $tie_net [$tie_net isDoNotTouch]]
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  if {[$output getNet] ne "NULL"} {
    note_net [$output getNet] "left by $name/X"
    $output disconnect
  }
  $input disconnect
  note_net $tie_net "left by $name/A"
  $input connect $old_net
  note_net $old_net "joined by $name/A (hold repair of [eco::iterm_name $sink])"
  $sink disconnect
  note_net $old_net "left by [eco::iterm_name $sink]"
  $output connect $new_net
  $sink connect $new_net
  note_net $new_net "new, $name/X to [eco::iterm_name $sink]"
  foreach {object mark} $marked {
    $object setDoNotTouch $mark
  }
}

# FAILING ENDPOINTS
kit_rc::extract
set failing [failing_endpoints]
puts "Hold endpoints below zero on $::env(ECO_START_DB): [expr {[llength $failing] / 2}]"
if {![llength $failing]} {
  error "no hold endpoint fails with [join $::env(ECO_SDC) {, }]: nothing to repair"
}
set before $failing
set touched {}
set used {}

# REPAIR
# Each round puts the nearest free spare in front of every endpoint that still fails.
# The new nets have no wires yet, so later rounds are judged on placement estimates,
# which give the new wires less delay than the router will.
for {set round 1} {$round <= $rounds && [llength $failing]} {incr round} {
  foreach {endpoint slack} $failing {
    set sink [$block findITerm [string map {[ \\[ ] \\]} $endpoint]]
    if {$sink eq "NULL"} {
      set sink [$block findITerm $endpoint]
    }
    if {$sink eq "NULL"} {
      error "hold endpoint $endpoint is not an instance pin, which this repair does not serve"
    }
    set place [eco::iterm_xy $sink]
    set found [nearest_spare $place]
    if {$found eq ""} {
      error [format "no free spare delay cell or buffer within %.0f um of %s, which is %.3f ns short of hold, at %.1f %.1f um" \
        $reach $endpoint [expr {-$slack}] {*}$place]
    }
    lassign $found spare distance
    split_net $sink $spare
    lappend used [list $spare $distance $endpoint $round]
    if {$endpoint ni $touched} {
      lappend touched $endpoint
    }
  }
  estimate_parasitics -placement
  set failing {}
  foreach endpoint $touched {
    set slack [endpoint_slack $endpoint min]
    if {$slack ne "" && $slack < 0} {
      lappend failing $endpoint $slack
    }
  }
}
if {[llength $failing]} {
  error "hold still fails after $rounds rounds at [join [dict keys $failing] {, }]"
}

# SETUP ON THE REPAIRED PATHS
set slacks {}
foreach endpoint $touched {
  set hold [endpoint_slack $endpoint min]
  set setup [endpoint_slack $endpoint max]
  if {$setup ne "" && $setup < 0} {
    error [format "setup fails at %s after the repair, by %.3f ns" $endpoint [expr {-$setup}]]
  }
  lappend slacks [format "%-44s %8.3f %8.3f %8.3f" $endpoint [dict get $before $endpoint] $hold $setup]
}

# RESULTS
write_db $::env(RESULTS_DIR)/1_edit.odb
write_def $::env(RESULTS_DIR)/1_edit.def

set channel [open $::env(RESULTS_DIR)/1_edit_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $channel "$name\t[join [lsort -unique [dict get $changed_nets $name]] {; }]"
}
close $channel

set report [open $::env(RESULTS_DIR)/1_edit_report.txt w]
puts $report "ECO $::env(ECO_NAME) on $::env(ECO_START_DB): [llength $used] spares used, [dict size $changed_nets] nets changed"
puts $report [format "%-26s %-22s %-8s %-5s %s" spare cell distance round endpoint]
foreach entry $used {
  lassign $entry spare distance endpoint round
  puts $report [format "%-26s %-22s %-8.1f %-5d %s" [$spare getName] [[$spare getMaster] getName] $distance $round $endpoint]
}
close $report

# The stage's report reads every line of the edit report after its table header as a
# spare, so the slacks go to a file of their own.
set channel [open $::env(RESULTS_DIR)/1_edit_slack.txt w]
puts $channel "Hold slack before and after, setup after, worst over the scenes (ns; after: placement estimates)"
puts $channel [format "%-44s %8s %8s %8s" endpoint before hold setup]
puts $channel [join $slacks \n]
close $channel
puts [join $slacks \n]
puts "Edit: [llength $used] spares used, [dict size $changed_nets] nets changed, see $::env(RESULTS_DIR)/1_edit_report.txt"
