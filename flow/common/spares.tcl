namespace eval spares {
  # Two rows a cluster, bottom row first. Each entry is a cell and its role in the name.
  variable cluster_rows {
    {{sg13g2_sdfrbp_1 flop} {sg13g2_slgcp_1 clock_gate} {sg13g2_tielo tie_0} {sg13g2_tielo tie_1}
     {sg13g2_antennanp diode} {sg13g2_inv_2 inv_0} {sg13g2_inv_2 inv_1}}
    {{sg13g2_nand2_2 nand2_0} {sg13g2_nand2_2 nand2_1} {sg13g2_nor2_2 nor2_0} {sg13g2_nor2_2 nor2_1}
     {sg13g2_mux2_1 mux2} {sg13g2_a21oi_1 a21oi} {sg13g2_o21ai_1 o21ai} {sg13g2_xor2_1 xor2}
     {sg13g2_buf_4 buf} {sg13g2_dlygate4sd3_1 delay} {sg13g2_tielo tie_2} {sg13g2_tiehi tie_3}}
  }
  variable group_rows {
    {{sg13g2_tielo tie_0} {sg13g2_buf_4 buf} {sg13g2_inv_2 inv_0} {sg13g2_inv_2 inv_1} {sg13g2_dlygate4sd3_1 delay}}
  }
  variable tie_fanout 8   ;# default_max_fanout of the kit's Liberty
  variable sample_step 4.8
  variable neighbours 16  ;# flops that decide a cluster's clock and reset
  variable clusters {}    ;# {name x y} of each placed cluster or group
}

proc spares::um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spares::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spares::row_width {row} {
  set width 0.0
  foreach entry $row {
    set width [expr {$width + [um [[[ord::get_db] findMaster [lindex $entry 0]] getWidth]]}]
  }
  return $width
}

# ROWS AND OBSTACLES
# Rows as {x0 x1 y orient} in microns. Obstacles are hard blockages, macros with a halo,
# and standard cells that are already fixed.
proc spares::read_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [$row getOrient]]
  }
  return [lsort -real -index 2 $rows]
}

proc spares::read_obstacles {halo} {
  set boxes {}
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

proc spares::overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 - 1e-6 && $a0 < $x1 - 1e-6 && $y0 < $b1 - 1e-6 && $b0 < $y1 - 1e-6} {
      return 1
    }
  }
  return 0
}

# Sample points every sample_step along each row whose centre lies in one of the
# boxes {x0 y0 x1 y1}.
proc spares::sample_points {rows boxes} {
  variable sample_step
  set points {}
  foreach row $rows {
    lassign $row x0 x1 y
    set yc [expr {$y + 1.89}]
    foreach box $boxes {
      lassign $box b0 c0 b1 c1
      if {$yc < $c0 || $yc > $c1} {
        continue
      }
      for {set x [expr {max($x0, $b0) + $sample_step / 2}]} {$x < min($x1, $b1)} {set x [expr {$x + $sample_step}]} {
        lappend points [list $x $yc]
      }
    }
  }
  return $points
}

# FINDING A PLACE
# The lowest left corner, on a site, of free row spans for each row of the cluster,
# rows stacked without a gap, nearest to the target centre.
proc spares::find_spot {rows obstacles widths cx cy {reach 200}} {
  set height 3.78
  set site 0.48
  set span [tcl::mathfunc::max {*}$widths]
  set count [llength $widths]
  set candidates {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set bottom [lindex $rows $index 2]
    set middle [expr {$bottom + $count * $height / 2}]
    if {abs($middle - $cy) <= $reach} {
      lappend candidates [list $index [expr {abs($middle - $cy)}]]
    }
  }
  set best {}
  set best_cost 1e30
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate index dy
    if {$dy >= $best_cost} {
      break
    }
    set bottom [lindex $rows $index 2]
    set stack {}
    for {set level 0} {$level < $count} {incr level} {
      set found {}
      foreach row $rows {
        if {abs([lindex $row 2] - ($bottom + $level * $height)) < 1e-3} {
          lappend found $row
        }
      }
      lappend stack $found
    }
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set cost [expr {hypot($step * $site, $dy)}]
      if {$cost >= $best_cost} {
        break
      }
      foreach offset [lsort -unique [list [expr {$step * $site}] [expr {-$step * $site}]]] {
        set x [expr {round(($cx - $span / 2 + $offset) / $site) * $site}]
        if {[fits $stack $widths $x $bottom $obstacles]} {
          set best [list $x $bottom]
          set best_cost $cost
          break
        }
      }
    }
  }
  return $best
}

proc spares::fits {stack widths x bottom obstacles} {
  set height 3.78
  set level 0
  foreach level_rows $stack width $widths {
    set y [expr {$bottom + $level * $height}]
    set inside 0
    foreach row $level_rows {
      lassign $row x0 x1
      if {$x >= $x0 - 1e-6 && $x + $width <= $x1 + 1e-6} {
        set inside 1
        break
      }
    }
    if {!$inside || [overlaps [list $x $y [expr {$x + $width}] [expr {$y + $height}]] $obstacles]} {
      return 0
    }
    incr level
  }
  return 1
}

# CLOCK AND RESET OF THE UNIT AROUND A CLUSTER
# A flop's clock root is the first of the named root nets met on the way up its clock,
# through buffers, inverters and clock gates. Its reset root is the first of the named
# reset nets that its reset pin reaches through buffers.
proc spares::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc spares::clock_root {net root_nets} {
  variable clock_roots
  set key [$net getName]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set root ""
  set current $net
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[$current getName] in $root_nets} {
      set root [$current getName]
      break
    }
    set driver [driver_of $current]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set current [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set current [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$current eq "NULL"} {
      break
    }
  }
  set clock_roots($key) $root
  return $root
}

proc spares::reset_root {net reset_nets} {
  set current $net
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[$current getName] in $reset_nets} {
      return [$current getName]
    }
    set driver [driver_of $current]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set current [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc spares::majority {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set best ""
  set best_count 0
  foreach value [lsort [dict keys $counts]] {
    if {[dict get $counts $value] > $best_count} {
      set best $value
      set best_count [dict get $counts $value]
    }
  }
  return $best
}

proc spares::read_flops {root_nets reset_nets} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?dfrbpq?_} $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$clock eq "NULL" || $reset eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list [um $x] [um $y] [clock_root $clock $root_nets] [reset_root $reset $reset_nets]]
  }
  return $flops
}

proc spares::unit_of {flops x y} {
  variable neighbours
  set near {}
  foreach flop $flops {
    lassign $flop fx fy clock reset
    if {$clock eq ""} {
      continue
    }
    lappend near [list [expr {hypot($fx - $x, $fy - $y)}] $clock $reset]
  }
  set near [lrange [lsort -real -index 0 $near] 0 $neighbours-1]
  set clock [majority [lmap entry $near { lindex $entry 1 }]]
  set resets [lmap entry $near { if {[lindex $entry 1] ne $clock || [lindex $entry 2] eq ""} continue; lindex $entry 2 }]
  # Where the flops around hold no reset, the unit's own reset serves.
  if {![llength $resets]} {
    set resets [lmap flop $flops { if {[lindex $flop 2] ne $clock || [lindex $flop 3] eq ""} continue; lindex $flop 3 }]
  }
  return [list $clock [majority $resets]]
}

# INSERTION
# Cells go in fixed, with every data input on a tie cell of their own cluster, at most
# tie_fanout inputs a tie cell. A cluster's last tie cell gives a high level, which an
# ECO needs to enable the clock gate or to hold a new register's reset off. Outputs
# stay open, except the clock gate's, which clocks the flop, and the flop's, which
# enables the gate. The flop takes the scan enable; stitching gives it its scan data.
proc spares::insert {name rows_spec x bottom orients clock_net reset_net scan_enable} {
  variable tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set height 3.78
  set cells [dict create]
  foreach row $rows_spec orient $orients level [lsearch -all $rows_spec *] {
    set cursor $x
    foreach entry $row {
      lassign $entry master_name role
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation [dbu $cursor] [dbu [expr {$bottom + $level * $height}]]
      $inst setPlacementStatus FIRM
      dict set cells $role $inst
      set cursor [expr {$cursor + [um [$master getWidth]]}]
    }
  }

  set ties [lmap role [lsort [dict keys $cells tie_*]] { dict get $cells $role }]
  set tie_nets {}
  foreach tie $ties {
    if {[string match *tiehi [[$tie getMaster] getName]]} {
      set net [odb::dbNet_create $block ${name}_high_[llength $tie_nets]]
      [$tie findITerm L_HI] connect $net
    } else {
      set net [odb::dbNet_create $block ${name}_low_[llength $tie_nets]]
      [$tie findITerm L_LO] connect $net
    }
    lappend tie_nets $net
  }
  set loads 0
  dict for {role inst} $cells {
    if {[string match tie_* $role]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$role eq "flop" && $pin in {CLK SCE SCD RESET_B}} {
        continue
      }
      if {$role eq "clock_gate" && $pin in {CLK SCE GATE}} {
        continue
      }
      set tie_net [lindex $tie_nets [expr {$loads / $tie_fanout}]]
      if {$tie_net eq ""} {
        error "$name has more tied inputs than its [llength $ties] tie cells allow"
      }
      $iterm connect $tie_net
      incr loads
    }
  }

  if {[dict exists $cells flop]} {
    set flop [dict get $cells flop]
    set gate [dict get $cells clock_gate]
    set gated [odb::dbNet_create $block ${name}_gated_clock]
    [$gate findITerm GCLK] connect $gated
    [$flop findITerm CLK] connect $gated
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $scan_enable
    # The gate's enable is the flop's own output, which the reset holds low: a tied enable
    # would read as a stopped clock in timing analysis whatever the test enable, and leave
    # the next flop's scan data untimed.
    set enable [odb::dbNet_create $block ${name}_enable]
    [$flop findITerm Q] connect $enable
    [$gate findITerm GATE] connect $enable
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm RESET_B] connect $reset_net
  }
  dict for {role inst} $cells {
    if {$role ni {flop clock_gate}} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return [dict size $cells]
}

# CLUSTERS BY REGION
# Sample points along the rows must each lie within reach of a cluster's centre, the
# reach being the radius less half a cluster's width. Candidate centres lie on a grid,
# and the candidate that serves the most points still open goes in first, at the
# nearest free place, until every point is served. Points inside a dense box have the
# dense radius.
proc spares::nearest_distance {point centres} {
  lassign $point x y
  set best 1e30
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc spares::in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc spares::cover {prefix kind boxes radius rows obstacles_var flops scan_enable {dense_boxes {}} {dense_radius 0}
                    {clock_name ""} {reset_name ""}} {
  upvar $obstacles_var obstacles
  variable cluster_rows
  variable group_rows
  variable clusters
  set spec [expr {$kind eq "cluster" ? $cluster_rows : $group_rows}]
  set widths [lmap row $spec { row_width $row }]
  set half_width [expr {[tcl::mathfunc::max {*}$widths] / 2}]
  set height [expr {[llength $widths] * 3.78}]
  set reach [expr {$radius - $half_width - 2}]
  set dense_reach [expr {$dense_radius - $half_width - 2}]
  set points [sample_points $rows $boxes]
  if {![llength $points]} {
    error "no row sites in the boxes of $prefix"
  }
  set index 0
  foreach entry $clusters {
    if {[string match $prefix* [lindex $entry 0]]} {
      incr index
    }
  }

  # OPEN POINTS
  set open {}
  foreach point $points {
    lassign $point x y
    set limit $reach
    foreach box $dense_boxes {
      if {[in_box $x $y $box]} {
        set limit $dense_reach
      }
    }
    lappend open [list $x $y $limit]
  }

  # CANDIDATES
  # Grid points moved to the centre of the free place nearest to them.
  set grid 20.0
  set candidates {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y <= $y1} {set y [expr {$y + $grid}]} {
      for {set x $x0} {$x <= $x1} {set x [expr {$x + $grid}]} {
        set spot [find_spot $rows $obstacles $widths $x $y 40]
        if {$spot ne ""} {
          lassign $spot sx sy
          lappend candidates [list [expr {$sx + $half_width}] [expr {$sy + $height / 2}]]
        }
      }
    }
  }
  set candidates [lsort -unique $candidates]

  set centres {}
  while {[llength $open]} {
    set best ""
    set best_count 0
    foreach candidate $candidates {
      lassign $candidate cx cy
      set count 0
      foreach point $open {
        lassign $point x y limit
        if {abs($x - $cx) <= $limit && abs($y - $cy) <= $limit && hypot($x - $cx, $y - $cy) <= $limit} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best eq ""} {
      error "no candidate serves the open points of $prefix"
    }
    lassign $best tx ty
    set spot [find_spot $rows $obstacles $widths $tx $ty]
    if {$spot eq ""} {
      error "no free place for a spare $kind near ($tx, $ty)"
    }
    lassign $spot x bottom
    set centre [list [expr {$x + $half_width}] [expr {$bottom + $height / 2}]]
    set still_open {}
    foreach point $open {
      lassign $point px py limit
      if {hypot($px - [lindex $centre 0], $py - [lindex $centre 1]) > $limit} {
        lappend still_open $point
      }
    }
    if {[llength $still_open] == [llength $open]} {
      set candidates [lsearch -all -inline -not -exact $candidates $best]
      continue
    }
    set open $still_open

    set orients {}
    foreach level [lsearch -all $widths *] {
      set row_y [expr {$bottom + $level * 3.78}]
      foreach row $rows {
        if {abs([lindex $row 2] - $row_y) < 1e-3} {
          lappend orients [lindex $row 3]
          break
        }
      }
    }
    set name [format "%s%02d" $prefix $index]
    set clock_net NULL
    set reset_net NULL
    if {$kind eq "cluster"} {
      set unit_clock $clock_name
      set unit_reset $reset_name
      if {$unit_clock eq ""} {
        lassign [unit_of $flops {*}$centre] unit_clock unit_reset
      }
      if {$unit_clock eq "" || $unit_reset eq ""} {
        error "no clock or reset found for $name near $centre: clock '$unit_clock', reset '$unit_reset'"
      }
      set block [ord::get_db_block]
      set clock_net [$block findNet $unit_clock]
      set reset_net [$block findNet $unit_reset]
    }
    insert $name $spec $x $bottom $orients $clock_net $reset_net $scan_enable
    foreach width $widths level [lsearch -all $widths *] {
      set y [expr {$bottom + $level * 3.78}]
      lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + 3.78}]]
    }
    lappend centres $centre
    lappend clusters [list $name {*}$centre [expr {$kind eq "cluster" ? [$clock_net getName] : ""}] $kind]
    incr index
  }
  return $centres
}

# CLUSTERS BY CLOCK ROOT
# A new register can only take a spare flop on its own clock root. Flops farther than
# the radius from every spare flop on their root get clusters of their own on that root,
# since the majority rule leaves a unit without any where larger ones crowd it.
proc spares::cover_roots {prefix radius rows obstacles_var flops scan_enable} {
  upvar $obstacles_var obstacles
  variable clusters
  set block [ord::get_db_block]
  set names {}
  foreach root [lsort -unique [lmap flop $flops { lindex $flop 2 }]] {
    if {$root eq ""} {
      continue
    }
    set spare_flops {}
    foreach entry $clusters {
      if {[lindex $entry 3] eq $root} {
        lassign [[$block findInst [lindex $entry 0]_flop] getLocation] x y
        lappend spare_flops [list [um $x] [um $y]]
      }
    }
    set boxes {}
    set resets {}
    foreach flop $flops {
      lassign $flop x y clock reset
      if {$clock ne $root} {
        continue
      }
      if {$reset ne ""} {
        lappend resets $reset
      }
      set covered 0
      foreach spare $spare_flops {
        if {hypot($x - [lindex $spare 0], $y - [lindex $spare 1]) <= $radius} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend boxes [list [expr {$x - 10}] [expr {$y - 10}] [expr {$x + 10}] [expr {$y + 10}]]
      }
    }
    if {![llength $boxes]} {
      continue
    }
    set first [llength $clusters]
    cover $prefix cluster $boxes $radius $rows obstacles $flops $scan_enable {} 0 $root [majority $resets]
    set added [lmap entry [lrange $clusters $first end] { lindex $entry 0 }]
    puts "Clock root $root: [llength $boxes] flops beyond $radius um of its spare flops, [llength $added] clusters added"
    lappend names {*}$added
  }
  return $names
}

# The boxes {x0 y0 x1 y1} that hold the middle four fifths of the named cells' places.
proc spares::cell_box {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs [um $x]
        lappend ys [um $y]
        break
      }
    }
  }
  if {[llength $xs] < 10} {
    error "too few cells match $patterns to set a dense region"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc spares::report {path} {
  variable clusters
  set channel [open $path w]
  puts $channel "name x_um y_um clock"
  foreach entry $clusters {
    lassign $entry name x y clock
    puts $channel [format "%s %.2f %.2f %s" $name $x $y [expr {$clock eq "" ? "-" : $clock}]]
  }
  close $channel
  puts "Placed [llength $clusters] spare clusters and groups, see $path"
}
