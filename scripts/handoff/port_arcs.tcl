# Arc lists: each entry PORT:CLOCK, where the clock is defined on the port of its name.
proc arc_list {name} {
  set arcs {}
  foreach entry $::env($name) {
    lassign [split $entry :] port clock
    lappend arcs $port $clock
  }
  return $arcs
}

proc in_ns {value} {
  return [expr {$value * 1e9}]
}

# As a timing model counts it, a check at an input is the largest margin over the
# registers and clock gates that the input reaches, for an arrival at 0 on the port
# against the clock edge at the clock port. Derates and uncertainty stay out, as they do
# in the model. $check is setup or hold, $edge the data edge at the port.
proc input_margin {port clock check edge} {
  if {[llength [get_ports -quiet $port]] == 0} {
    return ""
  }
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $path_delay \
    -group_path_count 50 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {![$end is_check] && ![$end is_gated_clock]} {
      continue
    }
    set data [$end data_arrival_time]
    set latency [$end target_clk_delay]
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

# An output's delay counts from the clock's rising edge at 0 on the clock port. $kind is
# late or early, $edge the output's edge.
proc output_arrival {port clock kind edge} {
  if {[llength [get_ports -quiet $port]] == 0} {
    return ""
  }
  set path_delay [expr {$kind eq "late" ? "max" : "min"}]
  set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $path_delay \
    -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_output_delay]} {
      return [$end data_arrival_time]
    }
  }
  return ""
}

# One row per arc and edge: port, clock, arc, edge, slew, value in ns or "missing".
proc measure_arcs {slew} {
  set rows {}
  foreach {port clock} [arc_list INPUT_ARCS] {
    foreach check {setup hold} {
      foreach edge {rise fall} {
        set value [input_margin $port $clock $check $edge]
        lappend rows [list $port $clock $check $edge $slew [expr {$value eq "" ? "missing" : [in_ns $value]}]]
      }
    }
  }
  foreach {port clock} [arc_list OUTPUT_ARCS] {
    foreach kind {late early} {
      foreach edge {rise fall} {
        set value [output_arrival $port $clock $kind $edge]
        lappend rows [list $port $clock $kind $edge $slew [expr {$value eq "" ? "missing" : [in_ns $value]}]]
      }
    }
  }
  return $rows
}

proc set_input_slews {slew} {
  foreach {port clock} [arc_list INPUT_ARCS] {
    set_input_transition $slew [get_ports $port]
  }
}
