source tools/router.tcl

namespace eval reset_tree {
  variable fanout 8       ;# default_max_fanout of the kit's Liberty
  variable max_load 0.5   ;# pF of pins and estimated wire on one buffer
  variable max_slew 0.15  ;# ns at a buffer's output, slow corner
  variable max_span 1000  ;# um, half-perimeter of a net kept from repair
  variable sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  variable pin_caps {}
}

proc reset_tree::pin_cap {master pin} {
  variable pin_caps
  set key $master/$pin
  if {![dict exists $pin_caps $key]} {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin $key"
    }
    dict set pin_caps $key [get_property $lib_pin capacitance]
  }
  return [dict get $pin_caps $key]
}

# A point is {iterm x y cap}, with x and y in microns.
proc reset_tree::span {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc reset_tree::load {points} {
  # A Steiner tree over eight pins runs about half as long again as their box.
  set wire [expr {[span $points] * (1 + ([llength $points] - 2) / 12.0) * [router::wire_capacitance] * 1e6}]
  set pins 0.0
  foreach point $points {
    set pins [expr {$pins + [lindex $point 3]}]
  }
  return [expr {$pins + $wire}]
}

# Cuts the points into k groups of at most fanout each, across the longer side of their
# box at each step. A group whose load is over max_load is cut again.
proc reset_tree::cluster {points groups} {
  variable fanout
  variable max_load
  set count [llength $points]
  if {$groups == 1} {
    if {$count > 1 && [load $points] > $max_load} {
      return [cluster $points 2]
    }
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set low_groups [expr {$groups / 2}]
  set high_groups [expr {$groups - $low_groups}]
  set cut [expr {round(double($count) * $low_groups / $groups)}]
  set cut [expr {max($cut, $count - $fanout * $high_groups, 1)}]
  set cut [expr {min($cut, $fanout * $low_groups, $count - 1)}]
  return [concat [cluster [lrange $points 0 $cut-1] $low_groups] [cluster [lrange $points $cut end] $high_groups]]
}

# Takes out the buffers that hang below the net and puts their loads back on it.
# Timing-driven global placement leaves buffers of its own there (about 500 in evb_beam).
proc reset_tree::flatten {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {[llength [$output getBTerms]]} {
          error "[$output getName] below [$net getName] leaves the block"
        }
        lappend buffers $inst
        lappend nets $output
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

# Builds the net that DRIVER_PIN drives (instance/pin) as a buffer tree, on placed
# cells. Cells are named PREFIX_levelN_M, level 1 being next to the loads, and the nets
# they drive PREFIX_net_levelN_M. A net that shares its name with an instance would read
# as that instance's pin in a flat SPEF.
proc build_reset_tree {driver_pin prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set microns [$block getDbUnitsPerMicron]
  if {![regexp {^(.+)/([^/]+)$} $driver_pin -> inst_name pin_name] || [set driver [$block findInst $inst_name]] eq "NULL"} {
    error "no instance for $driver_pin"
  }
  set root [[$driver findITerm $pin_name] getNet]
  if {$root eq "NULL"} {
    error "$driver_pin drives no net"
  }
  set removed [reset_tree::flatten $root]

  # SINKS
  set points {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "[[$iterm getInst] getName] has no place"
    }
    set cap [reset_tree::pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    lappend points [list $iterm [expr {$x / double($microns)}] [expr {$y / double($microns)}] $cap]
  }
  set sinks [llength $points]
  if {$sinks <= 1} {
    error "$driver_pin drives $sinks loads, no tree is needed"
  }

  # LEVELS
  set first_size [lindex $reset_tree::sizes 0]
  set master [$db findMaster $first_size]
  set input_cap [reset_tree::pin_cap $first_size A]
  set levels {}
  for {set level 1} {$level == 1 || [llength $points] > 1} {incr level} {
    set groups [reset_tree::cluster $points [expr {int(ceil([llength $points] / double($reset_tree::fanout)))}]]
    set buffers {}
    set next_points {}
    set index 0
    foreach group $groups {
      set name ${prefix}_level${level}_$index
      set net [odb::dbNet_create $block ${prefix}_net_level${level}_$index]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {round($x * $microns - [$master getWidth] / 2)}] [expr {round($y * $microns - [$master getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend next_points [list [$buffer findITerm A] $x $y $input_cap]
      incr index
    }
    lappend levels $buffers
    set points $next_points
  }

  # The root goes beside the driver, so that the synchronizer's small mux drives a short
  # wire and repair finds nothing to buffer ahead of the tree.
  lassign [[$driver findITerm $pin_name] getAvgXY] found x y
  [lindex $levels end 0] setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]

  # SIZES
  # From the loads up, so that each buffer sees the input pins of the sizes below it.
  estimate_parasitics -placement
  foreach buffers $levels {
    foreach buffer $buffers {
      set name [$buffer getName]
      foreach size $reset_tree::sizes {
        if {[[$buffer getMaster] getName] ne $size} {
          replace_cell $name $size
        }
        if {[get_property [get_pins $name/X] slew_max] <= $reset_tree::max_slew} {
          break
        }
      }
    }
  }

  # Left open, repair downsizes these buffers to the smallest for area and chains their
  # nets again, so cells and nets are kept as built. A net longer than max_span stays open,
  # because only repeaters keep crosstalk on such a wire off the reset pins, and repair
  # adds them.
  foreach buffers $levels {
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
      set net [[$buffer findITerm X] getNet]
      set points {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm [expr {$x / double($microns)}] [expr {$y / double($microns)}] 0]
      }
      if {[reset_tree::span $points] <= $reset_tree::max_span} {
        $net setDoNotTouch 1
      }
    }
  }
  detailed_placement

  set count [llength [concat {*}$levels]]
  puts "Reset tree $prefix: $sinks loads, [llength $levels] levels, $count buffers, $removed buffers taken out"
  return $count
}

# The launching clock pin of the worst path to the pins, and its clock arrival in ns. The
# timer's own arrival at a clock pin is not the one that the path starts from while the
# clocks are ideal, so it is read from the path.
proc reset_tree::launch_arrival {path_delay pins} {
  with_output_to_variable text { report_checks -path_delay $path_delay -to $pins -format json }
  set first [string first {"source_clock_path"} $text]
  set last [string first {"source_path"} $text $first]
  if {$first < 0 || $last < 0} {
    error "no $path_delay path to the reset pins with its clock"
  }
  set clock_path [string range $text $first $last]
  set pin [lindex [regexp -all -inline {"pin": "([^"]+)"} $clock_path] end]
  set arrival [lindex [regexp -all -inline {"arrival": ([-+.e0-9]+)} $clock_path] end]
  if {$pin eq "" || ![string is double -strict $arrival]} {
    error "cannot read the clock pin of the $path_delay path to the reset pins"
  }
  return [list $pin [expr {$arrival * 1e9}]]
}

# Prints the tree below DRIVER_PIN as the timer now sees it, whoever built it. Insertion
# delay counts from the clock pin of the flop that launches the worst recovery path.
proc report_reset_tree {driver_pin} {
  set sizes {}
  set sinks {}
  set levels 0
  set nets [list [list [get_nets -of_objects [get_pins $driver_pin]] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    lassign $next net depth
    set levels [expr {max($levels, $depth)}]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $ref]} {
        dict incr sizes $ref
        lappend nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] [expr {$depth + 1}]]
      } else {
        lappend sinks $pin
      }
    }
  }
  set reset_pins [lmap pin $sinks {
    if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} continue
    set pin
  }]
  if {![llength $reset_pins]} {
    error "no reset pins below $driver_pin"
  }

  # RECOVERY AND REMOVAL
  set recovery [lindex [find_timing_paths -path_delay max -to $reset_pins -sort_by_slack] 0]
  set removal [lindex [find_timing_paths -path_delay min -to $reset_pins -sort_by_slack] 0]
  if {$recovery eq "" || $removal eq ""} {
    error "the reset pins below $driver_pin are not timed"
  }

  # INSERTION DELAY
  lassign [reset_tree::launch_arrival min $reset_pins] clock_pin early_start
  lassign [reset_tree::launch_arrival max $reset_pins] clock_pin late_start
  set early {}
  set late {}
  foreach pin $reset_pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }

  set size_text [join [lmap {ref count} [lsort -stride 2 -index 0 $sizes] { expr {"$count $ref"} }] ", "]
  if {$size_text eq ""} {
    set size_text none
  }
  puts "Reset tree below $driver_pin"
  puts [format "  loads %d, of which reset pins %d" [llength $sinks] [llength $reset_pins]]
  puts [format "  levels %d, buffers %d: %s" $levels [tcl::mathop::+ 0 {*}[dict values $sizes]] $size_text]
  puts [format "  insertion from %s: min %.3f ns, max %.3f ns" $clock_pin \
    [expr {[tcl::mathfunc::min {*}$early] - $early_start}] [expr {[tcl::mathfunc::max {*}$late] - $late_start}]]
  puts [format "  worst recovery slack %.3f ns at %s" [get_property $recovery slack] [get_full_name [get_property $recovery endpoint]]]
  puts [format "  worst removal slack %.3f ns at %s" [get_property $removal slack] [get_full_name [get_property $removal endpoint]]]
  return $reset_pins
}
