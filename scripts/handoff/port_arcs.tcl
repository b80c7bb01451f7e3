set input_arcs {setup hold setup_falling hold_falling}
set output_arcs {late early late_falling early_falling}
set edges {rise fall}

proc in_ns {value} {
  return [expr {$value * 1e9}]
}

# VIEW TRANSITIONS
# The smallest and largest pin transition that the view's table templates are indexed by,
# in ns. The model writer holds every input but the measured one at these while it
# characterizes: at the largest in late paths and at the smallest in early paths.
proc view_transitions {path} {
  if {![file readable $path]} {
    error "no view $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\ytime_unit\s*:\s*"1ns"\s*;} $text]} {
    error "$path does not give its time unit as 1ns"
  }
  set values {}
  foreach {-> name body} [regexp -all -inline {lu_table_template\s*\(\s*([^)\s]+)\s*\)\s*\{([^\}]*)\}} $text] {
    foreach {-> number variable} [regexp -all -inline {variable_([1-3])\s*:\s*(\w+)\s*;} $body] {
      if {$variable ni {input_net_transition related_pin_transition constrained_pin_transition}} {
        continue
      }
      if {![regexp "index_$number\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> list]} {
        error "template $name of $path has no index_$number for its $variable"
      }
      foreach value [split $list ,] {
        set value [string trim $value]
        if {![string is double -strict $value]} {
          error "template $name of $path has the index '$value' for its $variable"
        }
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    error "$path has no table template indexed by a pin transition"
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

# ARCS FILE
# Header lines read "# key value". Each other line holds port, clock port, arc, edge and
# slew, then two values in ns: the layout as the view was characterized, and the layout
# with every other input ideal. Either is "missing" where the layout has no such arc.
proc read_arcs {path} {
  if {![file exists $path]} {
    error "no arcs file $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set sources [dict create]
  set values [dict create]
  set inputs {}
  set outputs {}
  set listed [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {$line eq ""} {
      continue
    }
    if {[regexp {^# (\S+) (.*)$} $line -> key value]} {
      dict set sources $key $value
      continue
    }
    set fields [split $line \t]
    lassign $fields port clock arc edge slew view ideal
    if {[llength $fields] != 7 || $edge ni $::edges || ![string is double -strict $slew] ||
        ($view ne "missing" && ![string is double -strict $view]) ||
        ($ideal ne "missing" && ![string is double -strict $ideal])} {
      error "$path line $number is no arc: $line"
    }
    if {$arc in $::input_arcs} {
      set list inputs
    } elseif {$arc in $::output_arcs} {
      set list outputs
    } else {
      error "$path line $number has the arc '$arc', which is neither a check nor an output delay"
    }
    if {[dict exists $values [list $port $clock $arc $edge $slew]]} {
      error "$path line $number repeats an arc: $line"
    }
    if {![dict exists $listed $list $port $clock]} {
      dict set listed $list $port $clock 1
      lappend $list [list $port $clock]
    }
    dict set values [list $port $clock $arc $edge $slew] [list $view $ideal]
  }
  foreach key {layout spef sdc slews load transitions} {
    if {![dict exists $sources $key]} {
      error "$path does not name its $key"
    }
  }
  return [list $sources $inputs $outputs $values]
}

# MEASUREMENT
# As a timing model counts it, a check is the largest margin over the registers and clock
# gates that the input reaches, for an arrival at 0 against the capturing edge at the
# clock port, without derates or uncertainty. An end bounded by set_max_delay still counts
# with the register's own clock latency, because the model writes a check for it. Times
# come from the paths themselves, since the timers pair a falling capture edge with a
# launch a cycle early or late.
proc input_margin {port clock check edge clock_edge} {
  if {[llength [get_ports -quiet $port]] == 0} {
    return ""
  }
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -${clock_edge}_to [get_clocks $clock] \
    -path_delay $path_delay -group_path_count 50 -endpoint_path_count 1]
  # The timer ranks an end under set_max_delay -ignore_clock_latency by a slack without the
  # latency that the model counts, so once such an end turns up every end is searched.
  foreach end $ends {
    if {[$end is_path_delay]} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -${clock_edge}_to [get_clocks $clock] \
        -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1]
      break
    }
  }
  set worst ""
  foreach end $ends {
    if {![$end is_check] && ![$end is_gated_clock] && ![$end is_path_delay]} {
      continue
    }
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL"} {
      continue
    }
    set latency [expr {[$clock_path arrival] - [[$end target_clk_edge] time]}]
    set data [[$end path] arrival]
    set margin [$end margin]
    if {$check eq "setup"} {
      set value [expr {$data - $latency + $margin}]
    } else {
      set value [expr {$latency - $data + $margin}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Clock to output, from the launching edge at the clock port
proc output_arrival {port clock kind edge clock_edge} {
  if {[llength [get_ports -quiet $port]] == 0} {
    return ""
  }
  set path_delay [expr {$kind eq "late" ? "max" : "min"}]
  set ends [find_timing_paths -${clock_edge}_from [get_clocks $clock] -${edge}_to [get_ports $port] \
    -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set launch [lindex $waveform [expr {$clock_edge eq "rise" ? 0 : 1}]]
  foreach end $ends {
    if {[$end is_output_delay]} {
      return [expr {[[$end path] arrival] - $launch}]
    }
  }
  return ""
}

# Arcs against the falling clock edge end in _falling.
proc clock_edge_of {arc} {
  return [expr {[string match *_falling $arc] ? "fall" : "rise"}]
}

# Rows {port clock arc edge slew value} of one {port clock} entry. The search for arcs of
# the falling edge is slow, so it runs only at the ports in $falling, and gives rows only
# where it finds one.
proc entry_rows {entry direction slew falling} {
  lassign $entry port clock
  if {$direction eq "input"} {
    set kinds $::input_arcs
    set measure input_margin
  } else {
    set kinds $::output_arcs
    set measure output_arrival
  }
  set rows {}
  foreach kind $kinds {
    set clock_edge [clock_edge_of $kind]
    if {$clock_edge eq "fall" && ![dict exists $falling $port]} {
      continue
    }
    foreach edge $::edges {
      set value [$measure $port $clock [lindex [split $kind _] 0] $edge $clock_edge]
      if {$value ne ""} {
        lappend rows [list $port $clock $kind $edge $slew [in_ns $value]]
      } elseif {$clock_edge eq "rise"} {
        lappend rows [list $port $clock $kind $edge $slew missing]
      }
    }
  }
  return $rows
}

# Rows of every entry, with the slews as they stand
proc measure_arcs {inputs outputs slew falling} {
  set rows {}
  foreach entry $inputs {
    lappend rows {*}[entry_rows $entry input $slew $falling]
  }
  foreach entry $outputs {
    lappend rows {*}[entry_rows $entry output $slew $falling]
  }
  return $rows
}

proc port_names {entries} {
  set names [dict create]
  foreach entry $entries {
    dict set names [lindex $entry 0] 1
  }
  return [dict keys $names]
}

# Data and clock ports take the same edge.
proc set_port_slews {inputs clocks slew} {
  set ports [concat [port_names $inputs] $clocks]
  if {[llength $ports] > 0} {
    set_input_transition $slew [get_ports $ports]
  }
}
