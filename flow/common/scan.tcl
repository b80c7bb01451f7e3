# Each sg13g2_dfrbp(q)_N becomes sg13g2_sdfrbp(q)_N with the same name, nets and place.
# The scan enable goes to every swapped flop, and the scan data pins stay open until
# stitching.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?_\d+)$} $master_name -> suffix]} {
      continue
    }
    set scan_master [$db findMaster sg13g2_sdfrbp$suffix]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
  }
  puts "Swapped $swapped flops for scan flops"
  return $swapped
}

# Splits the scan flops into equal bands across the block, one a chain. Each band is cut
# into an even number of columns, and the chain runs up one column and down the next, so
# both of its ends come back to the south edge, where the scan pins are. A chain must not
# end on the first stage of a synchronizer: the last flop that may end it moves to the end.
proc stitch_scan_chains {chains scan_in scan_out first_stage_pattern} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set columns 4
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {($chain * $count) / $chains}] [expr {(($chain + 1) * $count) / $chains - 1}]]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {($column * [llength $band]) / $columns}]
      set last [expr {(($column + 1) * [llength $band]) / $columns - 1}]
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer $direction -index 2 [lrange $band $first $last]] {
        lappend order [lindex $flop 0]
      }
    }

    # A spare flop takes no clock in function, so it must not drive the scan output either.
    set last [llength $order]
    while {[incr last -1] >= 0} {
      set name [[lindex $order $last] getName]
      if {![string match $first_stage_pattern $name] && ![string match spare_* $name]} {
        break
      }
    }
    if {$last < 0} {
      error "chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [[$block findBTerm "${scan_in}\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
        [$inst findITerm Q] connect $previous
      }
    }
    connect_scan_output $block "${scan_out}\[$chain\]" $previous
    lappend lengths [llength $order]
  }
  puts "Stitched $count scan flops into chains of [join $lengths {, }]"
  return $lengths
}

# A flop placed after stitching joins the chain of the nearest chain flop, right after it.
# That flop must not end its chain, so the chain keeps its last flop.
proc join_scan_chains {names} {
  set block [ord::get_db_block]
  set chain_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]] && [$inst getName] ni $names} {
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL" && ![llength [$net getBTerms]]} {
        lassign [$inst getLocation] x y
        lappend chain_flops [list $inst $x $y]
      }
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set nearest ""
    set best 1e30
    foreach flop $chain_flops {
      set distance [expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)}]
      if {$distance < $best} {
        set nearest [lindex $flop 0]
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "no chain flop for $name to follow"
    }
    set previous [[$nearest findITerm Q] getNet]
    set next {}
    foreach iterm [$previous getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      error "[$nearest getName] feeds [llength $next] scan inputs, one expected"
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $previous
    [lindex $next 0] connect $output
    lappend chain_flops [list $inst $x $y]
  }
  puts "Joined [llength $names] flops to the scan chains"
}

# The scan output port takes the last flop's net. The tie cell that held the port low in
# the RTL goes with its net.
proc connect_scan_output {block port net} {
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
      }
    }
  }
  $bterm connect $net
}
