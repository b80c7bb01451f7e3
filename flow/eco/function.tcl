source flow/eco/layout.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set cones $::env(ECO_CONES)
set reach $::env(ECO_REACH)
set leaf_wire $::env(ECO_LEAF_WIRE)
set prefix eco_$::env(ECO_NAME)
set changed_nets [dict create]  ;# net name: why
set faults {}

proc note_net {net why} {
  if {$net ne "NULL" && $net ne ""} {
    dict lappend ::changed_nets [$net getName] $why
  }
}

# Spare cells and their tie nets are dont_touch, which stays once the pin has moved.
proc move_pin {iterm net why} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set locked {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend locked $object
    }
  }
  if {$old ne "NULL"} {
    note_net $old "left by [eco::iterm_name $iterm]"
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net "joined by [eco::iterm_name $iterm] ($why)"
  foreach object $locked {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already: the start is not a released database"
  }
  $net setSigType SIGNAL
  return $net
}

# SPARES
# A spare is free while every input sits on its cluster's tie nets and its output
# drives nothing, so a database that an earlier ECO used can start another.
set clusters [dict create]
foreach row [lrange [eco::read_table $::env(ECO_SPARES)] 1 end] {
  lassign [split [lindex $row 0]] name x y clock
  dict set clusters $name [dict create x $x y $y]
}
set free [dict create]  ;# cell: instances
set roles [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z][0-9]+)_(.+)$} [$inst getName] -> cluster role]} {
    continue
  }
  if {![dict exists $clusters $cluster]} {
    error "[$inst getName] belongs to no cluster of $::env(ECO_SPARES)"
  }
  dict set roles $inst [list $cluster $role]
  dict set clusters $cluster cell $role $inst
  if {$role eq "flop"} {
    set tied [eco::is_tie_net [[$inst findITerm D] getNet]]
  } elseif {[regexp {^(tie_|clock_gate|diode)} $role]} {
    continue
  } else {
    set tied 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ![eco::is_tie_net $net]} {
        set tied 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [eco::loads $net]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {name cluster} $clusters {
  set low {}
  set high {}
  foreach role [dict keys [dict get $cluster cell] tie_*] {
    set tie [dict get $cluster cell $role]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[string match *tiehi [[$tie getMaster] getName]]} {
          lappend high [$iterm getNet]
        } else {
          lappend low [$iterm getNet]
        }
      }
    }
  }
  dict set clusters $name low $low
  dict set clusters $name high $high
  if {[dict exists $cluster cell flop]} {
    set gate [dict get $cluster cell clock_gate]
    dict set clusters $name clock [eco::root_key [[$gate findITerm CLK] getNet] 1]
    dict set clusters $name reset [eco::root_key [[[dict get $cluster cell flop] findITerm RESET_B] getNet] 0]
  }
}
puts "Spares: [dict size $clusters] clusters and groups, free: [join [lmap {cell insts} $free { expr {"[llength $insts] $cell"} }] {, }]"

# A tie net of the cluster at the level wanted that still takes a load.
proc tie_net {cluster level} {
  foreach net [dict get $::clusters $cluster [expr {$level ? "high" : "low"}]] {
    if {[llength [eco::loads $net]] < $eco::tie_fanout} {
      return $net
    }
  }
  error "cluster $cluster has no [expr {$level ? "high" : "low"}] tie net with room for another load"
}

# CHANGE
set leaves [dict create]
foreach row [eco::read_table $cones/leaves.tsv] {
  lassign $row name kind first second
  dict set leaves $name [list $kind $first $second]
}
set points [dict create]
foreach row [eco::read_table $cones/points.tsv] {
  lassign $row name kind first second why
  dict set points $name [list $kind $first $second $why]
}
set registers [eco::read_table $cones/registers.tsv]
set gates [dict create]
set driver_of [dict create]  ;# signal: gate that drives it
foreach row [eco::read_table $cones/gates.tsv] {
  lassign $row gate cell out_pin out_signal
  if {$gate eq "-"} {
    set gate assign_$out_signal
  }
  set inputs {}
  foreach pair [lrange $row 4 end] {
    regexp {^([^=]+)=(.*)$} $pair -> pin signal
    lappend inputs $pin $signal
  }
  dict set gates $gate [dict create cell $cell out_pin $out_pin out $out_signal inputs $inputs]
  dict set driver_of $out_signal $gate
}
puts "Change: [dict size $points] points, [dict size $leaves] inputs, [llength $registers] new registers,\
  [dict size $gates] mapped gates and connections"

# POINTS
# The pins that take each point's new signal. Where a hold or port buffer feeds the
# pin alone, the buffer's input takes it, so the padding stays in the path. The data
# input of a new register, and the enable of a new clock gate, go to spare cells
# that are chosen below.
set sinks [dict create]
dict for {name point} $points {
  lassign $point kind first second
  switch $kind {
    pin {
      set iterm [eco::find_iterm $first $second]
      while {[set net [$iterm getNet]] ne "NULL" && [llength [eco::loads $net]] == 1 && [set up [eco::driver $net]] ne "" && \
          [eco::is_buffer [$up getInst]] && ![dict exists $roles [$up getInst]]} {
        set iterm [[$up getInst] findITerm A]
      }
      dict set sinks $name [list $iterm]
    }
    port {
      dict set sinks $name [list [eco::output_port_sink $first]]
    }
    default {
      dict set sinks $name {}
    }
  }
}

# SIGNAL PLACES
# Known now: the leaves that exist in the layout and the points' pins.
set leaf_nets [dict create]
set places [dict create]  ;# signal: list of {x y}
dict for {name leaf} $leaves {
  lassign $leaf kind first second
  switch $kind {
    pin {
      set iterm [eco::find_iterm $first $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net ${prefix}_$name]
        move_pin $iterm $net "unused output"
      }
      dict set leaf_nets $name $net
      dict set places $name [list [eco::iterm_xy $iterm]]
    }
    port {
      set net [eco::input_port_net $first]
      dict set leaf_nets $name $net
      set driver [eco::driver $net]
      dict set places $name [list [expr {$driver eq "" ? [eco::bterm_xy [eco::find_bterm $first]] : [eco::iterm_xy $driver]}]]
    }
  }
}
dict for {name iterms} $sinks {
  if {[llength $iterms]} {
    dict set places $name [lmap iterm $iterms { eco::iterm_xy $iterm }]
  }
}

# The leaves behind a signal and the points after it, through the mapped gates.
proc fanin {signal} {
  if {[dict exists $::leaves $signal]} {
    return [list $signal]
  }
  if {![dict exists $::driver_of $signal]} {
    return {}
  }
  set found {}
  foreach {pin input} [dict get $::gates [dict get $::driver_of $signal] inputs] {
    lappend found {*}[fanin $input]
  }
  return [lsort -unique $found]
}

proc fanout {signal} {
  set found {}
  if {[dict exists $::points $signal]} {
    lappend found $signal
  }
  dict for {gate data} $::gates {
    if {$signal in [dict values [dict get $data inputs]]} {
      lappend found {*}[fanout [dict get $data out]]
    }
  }
  return [lsort -unique $found]
}

proc known_places {signals} {
  set found {}
  foreach signal $signals {
    if {[dict exists $::places $signal]} {
      lappend found {*}[dict get $::places $signal]
    }
  }
  return $found
}

# SPARE FLOPS
# Each new register takes the nearest free spare flop whose clock gate hangs from the
# register's clock root, and whose reset is the register's. Where the register sits
# behind a clock gate below that root, the spare gate takes that gate's enable: a new
# gate's enable logic, or the net on an old gate's enable pin.
proc point_of {kind instance pin} {
  dict for {name point} $::points {
    if {[lrange $point 0 2] eq [list $kind $instance $pin]} {
      return $name
    }
  }
  return ""
}

set used {}  ;# {instance cluster role target}
set flop_of [dict create]
set gates_named {}  ;# new clock gates that a spare gate took the name of
foreach row $registers {
  lassign $row register cell chain reset test_enable
  set chain [split $chain ,]
  set d_point [point_of new $register D]
  set gate_name [lindex [split [lindex $chain 0] /] 0]
  set gate_point [point_of gate $gate_name GATE]
  set q_leaves [lmap {name leaf} $leaves { if {[lindex $leaf 0] ne "new" || [lindex $leaf 1] ne $register} continue; set name }]
  set joined [known_places [concat [fanin $d_point] [fanin $gate_point] [concat {*}[lmap leaf $q_leaves { fanout $leaf }]]]]
  set target [eco::centroid $joined]
  if {$target eq ""} {
    error "new register $register joins no pin of the layout"
  }
  set best ""
  set best_distance 1e30
  set counts [dict create free 0 root 0 reset 0]
  foreach inst [expr {[dict exists $free sg13g2_sdfrbp_1] ? [dict get $free sg13g2_sdfrbp_1] : {}}] {
    lassign [dict get $roles $inst] cluster
    dict incr counts free
    set level [lsearch -exact $chain [dict get $clusters $cluster clock]]
    if {$level < 0 || $level > 1} {
      continue
    }
    dict incr counts root
    if {$reset ne "const:1" && $reset ne [dict get $clusters $cluster reset]} {
      continue
    }
    set spare_gate [dict get $clusters $cluster cell clock_gate]
    if {$level == 1 && $gate_point ne "" && $test_enable ne [eco::root_key [[$spare_gate findITerm SCE] getNet] 1]} {
      continue
    }
    dict incr counts reset
    set distance [eco::distance [eco::inst_xy $inst] $target]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_level $level
    }
  }
  set where [format "(%.1f, %.1f) um" {*}$target]
  if {$best eq ""} {
    lappend faults "missing: a free spare flop (sg13g2_sdfrbp_1) for $register near $where on clock root\
      [join [lrange $chain 0 1] { or }] with reset $reset: [dict get $counts free] free spare flops, [dict get $counts root]\
      on that clock root, [dict get $counts reset] of those with that reset and test enable"
    continue
  }
  if {$best_distance > $reach} {
    lappend faults [format "missing: a free spare flop on clock root %s within %s um of %s for %s, the nearest is %s at %.1f um" \
      [lindex $chain $best_level] $reach $where $register [$best getName] $best_distance]
    continue
  }
  dict set free sg13g2_sdfrbp_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_sdfrbp_1] $best]
  lassign [dict get $roles $best] cluster
  set spare_gate [dict get $clusters $cluster cell clock_gate]
  set enable ""
  if {$best_level == 1} {
    set enable [expr {$gate_point ne "" ? $gate_point : [point_of pin $gate_name GATE]}]
    if {$enable ne ""} {
      dict lappend sinks $enable [$spare_gate findITerm GATE]
      dict lappend places $enable [eco::inst_xy $spare_gate]
    } else {
      set enable [[eco::find_iterm $gate_name GATE] getNet]
    }
  }
  # How the spare gate stands for the register's clock, for the check of the result.
  set spare_gate_name [$spare_gate getName]
  if {$best_level == 0} {
    set stands "enabled\t$spare_gate_name\t[dict get $clusters $cluster clock]"
  } elseif {$gate_point ne "" && $gate_name ni $gates_named} {
    set stands "gate\t$spare_gate_name\t$gate_name"
    lappend gates_named $gate_name
  } else {
    set stands "alias\t$spare_gate_name\t$gate_name"
  }
  dict set flop_of $register [list $best $cluster $enable $reset $d_point $stands]
  dict set sinks $d_point [list [$best findITerm D]]
  lappend used [list $best $cluster flop $target]
  foreach leaf $q_leaves {
    dict set places $leaf [list [eco::inst_xy $best]]
  }
}

# SPARE GATES
# In order from the leaves, each gate takes the free spare of its cell nearest the
# middle of the pins that it joins: the places of its inputs, and those of the points
# that it feeds.
set order {}
set pending [dict keys $gates]
while {[llength $pending]} {
  set next {}
  foreach gate $pending {
    set ready 1
    foreach {pin signal} [dict get $gates $gate inputs] {
      if {[dict exists $driver_of $signal] && [dict get $driver_of $signal] ni $order} {
        set ready 0
      }
    }
    if {$ready} {
      lappend order $gate
    } else {
      lappend next $gate
    }
  }
  if {[llength $next] == [llength $pending]} {
    error "the mapped cone has a loop through [join $next {, }]"
  }
  set pending $next
}

set spare_of [dict create]
set missing [dict create]  ;# cell: {count nearest target}
foreach gate $order {
  set data [dict get $gates $gate]
  set cell [dict get $data cell]
  if {$cell eq "assign"} {
    continue
  }
  # An input whose gate found no spare stands at the middle of the leaves behind it.
  set inputs {}
  foreach signal [dict values [dict get $data inputs]] {
    if {[dict exists $places $signal]} {
      lappend inputs {*}[dict get $places $signal]
    } elseif {[set behind [eco::centroid [known_places [fanin $signal]]]] ne ""} {
      lappend inputs $behind
    }
  }
  set outputs [known_places [fanout [dict get $data out]]]
  set target [eco::centroid [lsearch -all -inline -not -exact [list [eco::centroid $inputs] [eco::centroid $outputs]] {}]]
  if {$target eq ""} {
    error "mapped gate $gate joins no pin of the layout"
  }
  set best ""
  set best_distance 1e30
  foreach inst [expr {[dict exists $free $cell] ? [dict get $free $cell] : {}}] {
    set distance [eco::distance [eco::inst_xy $inst] $target]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    dict update missing $cell entry {
      if {![info exists entry]} {
        set entry [list 0 $best_distance $target]
      }
      lset entry 0 [expr {[lindex $entry 0] + 1}]
    }
    continue
  }
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $best]
  dict set spare_of $gate $best
  lassign [dict get $roles $best] cluster role
  lappend used [list $best $cluster $role $target]
  dict set places [dict get $data out] [list [eco::inst_xy $best]]
}
dict for {cell entry} $missing {
  lassign $entry count nearest target
  set needed [llength [lmap gate $order { if {[dict get $gates $gate cell] ne $cell} continue; set gate }]]
  set free_count [expr {[dict exists $free $cell] ? [llength [dict get $free $cell]] : 0}]
  lappend faults [format "missing: %d of %d %s within %s um of the pins they join (first near (%.1f, %.1f) um);\
    %s" $count $needed $cell $reach {*}$target \
    [expr {$nearest >= 1e29 ? "no free $cell is left in the layout" : [format "the nearest free one was %.1f um away, %d free in all" $nearest $free_count]}]]
}
if {[llength $faults]} {
  set report [open $::env(RESULTS_DIR)/1_edit_report.txt w]
  puts $report "FAIL: the change does not fit the spares within $reach um"
  foreach fault $faults {
    puts $report $fault
    puts $fault
  }
  close $report
  error "ECO $::env(ECO_NAME): [llength $faults] shortfalls of spares, see $::env(RESULTS_DIR)/1_edit_report.txt"
}

# LEAF BUFFERS
# A leaf whose new loads lie far from its driver takes them behind a free spare buffer
# beside the driver, so that the released paths through the leaf gain one input pin and
# not the wire to the change. A leaf without such a buffer in reach keeps them itself.
proc leaf_loads {leaf} {
  set found {}
  dict for {gate spare} $::spare_of {
    if {$leaf in [dict values [dict get $::gates $gate inputs]]} {
      lappend found [eco::inst_xy $spare]
    }
  }
  dict for {name iterms} $::sinks {
    set signal $name
    while {[dict exists $::driver_of $signal] && [dict get $::gates [dict get $::driver_of $signal] cell] eq "assign"} {
      set signal [lindex [dict get $::gates [dict get $::driver_of $signal] inputs] 1]
    }
    if {$signal eq $leaf} {
      lappend found {*}[lmap iterm $iterms { eco::iterm_xy $iterm }]
    }
  }
  return $found
}

# A leaf whose net would pass the Liberty fanout limit of 8 with its new loads takes a
# buffer wherever they lie, and where its released loads already fill the limit, the
# ones nearest the buffer move behind it as well.
set leaf_buffers [dict create]
set shifted_loads [dict create]
set unbuffered {}
dict for {leaf net} $leaf_nets {
  set driver [lindex [dict get $places $leaf] 0]
  set loads [leaf_loads $leaf]
  if {![llength $loads]} {
    continue
  }
  set released [llength [eco::loads $net]]
  set crowded [expr {$released + [llength $loads] > $eco::tie_fanout}]
  set distances [lmap load $loads { eco::distance $driver $load }]
  set nearest_load [tcl::mathfunc::min {*}$distances]
  if {!$crowded && [tcl::mathfunc::max {*}$distances] <= $leaf_wire} {
    continue
  }
  set best ""
  set best_distance [expr {$crowded ? $reach : $nearest_load}]
  foreach inst [expr {[dict exists $free sg13g2_buf_4] ? [dict get $free sg13g2_buf_4] : {}}] {
    set distance [eco::distance [eco::inst_xy $inst] $driver]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" && $crowded} {
    error "missing: a free sg13g2_buf_4 within $reach um of the driver of [$net getName], whose\
      [expr {$released + [llength $loads]}] loads would pass the fanout limit of $eco::tie_fanout"
  }
  if {$best eq ""} {
    lappend unbuffered $leaf
    continue
  }
  if {$released + 1 > $eco::tie_fanout} {
    dict set shifted_loads $leaf [expr {$released + 1 - $eco::tie_fanout}]
  }
  dict set free sg13g2_buf_4 [lsearch -all -inline -not -exact [dict get $free sg13g2_buf_4] $best]
  dict set leaf_buffers $leaf $best
  lassign [dict get $roles $best] cluster role
  lappend used [list $best $cluster $role $driver]
}
puts "Leaf buffers: [dict size $leaf_buffers], leaves with far loads and no spare buffer nearer: [llength $unbuffered]"

# NETS OF THE CHANGE
# A leaf keeps its own net, or its buffer's. Every other signal gets a new net, driven
# by its spare.
set signal_nets $leaf_nets
dict for {leaf buffer} $leaf_buffers {
  set buffered [new_net ${prefix}_${leaf}_buffered]
  set leaf_net [dict get $leaf_nets $leaf]
  set released [lmap iterm [eco::loads $leaf_net] {
    list [eco::distance [eco::inst_xy [$iterm getInst]] [eco::inst_xy $buffer]] $iterm
  }]
  move_pin [$buffer findITerm A] $leaf_net "buffer of $leaf"
  move_pin [$buffer findITerm X] $buffered "buffer of $leaf"
  if {[dict exists $shifted_loads $leaf]} {
    foreach entry [lrange [lsort -real -index 0 $released] 0 [dict get $shifted_loads $leaf]-1] {
      move_pin [lindex $entry 1] $buffered "load of $leaf moved behind its buffer for fanout"
    }
  }
  dict set signal_nets $leaf $buffered
}
proc signal_net {signal cluster} {
  if {$signal in {1'b0 1'b1}} {
    return [tie_net $cluster [string index $signal end]]
  }
  if {![dict exists $::signal_nets $signal]} {
    dict set ::signal_nets $signal [new_net ${::prefix}_$signal]
  }
  return [dict get $::signal_nets $signal]
}

dict for {register entry} $flop_of {
  lassign $entry flop cluster enable reset d_point
  foreach leaf [dict keys $leaves] {
    lassign [dict get $leaves $leaf] kind first second
    if {$kind eq "new" && $first eq $register} {
      set pin [expr {$second eq "Q" ? "Q" : "Q_N"}]
      set iterm [$flop findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        move_pin $iterm [new_net ${prefix}_$leaf] "new register $register"
      }
      dict set signal_nets $leaf [$iterm getNet]
    }
  }
}

foreach gate $order {
  set data [dict get $gates $gate]
  if {[dict get $data cell] eq "assign"} {
    continue
  }
  set spare [dict get $spare_of $gate]
  lassign [dict get $roles $spare] cluster
  foreach {pin signal} [dict get $data inputs] {
    move_pin [$spare findITerm $pin] [signal_net $signal $cluster] "$gate input $pin"
  }
  move_pin [$spare findITerm [dict get $data out_pin]] [signal_net [dict get $data out] $cluster] "$gate output"
}

# POINTS
# Each point's pins leave their old nets for the signal's.
dict for {name iterms} $sinks {
  if {![llength $iterms]} {
    error "point $name ([dict get $points $name]) has no pin in the layout"
  }
  set signal $name
  while {[dict exists $driver_of $signal] && [dict get $gates [dict get $driver_of $signal] cell] eq "assign"} {
    set signal [lindex [dict get $gates [dict get $driver_of $signal] inputs] 1]
  }
  foreach iterm $iterms {
    if {$signal in {1'b0 1'b1}} {
      set nearest ""
      dict for {cluster data} $clusters {
        set distance [eco::distance [list [dict get $data x] [dict get $data y]] [eco::iterm_xy $iterm]]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $cluster
          set nearest_distance $distance
        }
      }
      set net [tie_net $nearest [string index $signal end]]
    } else {
      set net [signal_net $signal ""]
    }
    move_pin $iterm $net "point $name"
  }
}

# CLOCK GATE AND RESET OF EACH USED FLOP
# The gate's enable, held off in the release, moves to the tie-high net, or to the
# enable of the clock gate that the register sits behind. A register without reset
# holds the flop's reset pin high.
dict for {register entry} $flop_of {
  lassign $entry flop cluster enable reset
  set gate [dict get $clusters $cluster cell clock_gate]
  if {$enable eq ""} {
    move_pin [$gate findITerm GATE] [tie_net $cluster 1] "enable of $register"
  } elseif {![dict exists $points $enable]} {
    move_pin [$gate findITerm GATE] $enable "enable of $register"
  }
  if {$reset eq "const:1"} {
    move_pin [$flop findITerm RESET_B] [tie_net $cluster 1] "no reset in $register"
  }
}

# RESULTS
write_db $::env(RESULTS_DIR)/1_edit.odb

set channel [open $::env(RESULTS_DIR)/1_edit_map.txt w]
dict for {register entry} $flop_of {
  puts $channel "flop\t[[lindex $entry 0] getName]\t$register"
  puts $channel [lindex $entry 5]
}
close $channel

set channel [open $::env(RESULTS_DIR)/1_edit_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $channel "$name\t[join [lsort -unique [dict get $changed_nets $name]] {; }]"
}
close $channel

set report [open $::env(RESULTS_DIR)/1_edit_report.txt w]
puts $report "ECO $::env(ECO_NAME) on $::env(ECO_START): [llength $used] spares used, [dict size $changed_nets] nets changed"
puts $report [format "%-26s %-22s %-10s %-8s %s" spare cell cluster distance "nets joined (farthest pin in um)"]
foreach entry $used {
  lassign $entry inst cluster role target
  set here [eco::inst_xy $inst]
  set joined {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [eco::is_tie_net $net]} {
      continue
    }
    set far 0.0
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        set far [expr {max($far, [eco::distance $here [eco::iterm_xy $other]])}]
      }
    }
    lappend joined [format "%s=%s (%.1f)" [[$iterm getMTerm] getName] [eco::plain [$net getName]] $far]
  }
  puts $report [format "%-26s %-22s %-10s %-8.1f %s" [$inst getName] [[$inst getMaster] getName] $cluster \
    [eco::distance $here $target] [join $joined {, }]]
}
close $report
puts "Edit: [llength $used] spares used, [dict size $changed_nets] nets changed, see $::env(RESULTS_DIR)/1_edit_report.txt"
